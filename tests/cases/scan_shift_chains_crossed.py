import sys

text = open(sys.argv[1]).read()
if "(scan_in[0])" not in text or "(scan_in[1])" not in text:
    sys.exit("scan_in[0] or scan_in[1] has no load")
text = text.replace("(scan_in[0])", "(SWAPPED)").replace("(scan_in[1])", "(scan_in[0])").replace("(SWAPPED)", "(scan_in[1])")
open(sys.argv[2], "w").write(text)
