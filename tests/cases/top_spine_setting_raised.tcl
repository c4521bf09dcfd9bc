set file [open $::env(CASE_DIR)/settings.mk a]
puts $file "FLOORPLAN_SPINE := 200.34"
close $file
