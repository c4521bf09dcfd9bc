set file [open $::env(CASE_DIR)/settings.mk a]
puts $file "ROUTE_MAX_LAYER := TopMetal1"
close $file
