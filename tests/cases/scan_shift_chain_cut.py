import re
import sys

text = open(sys.argv[1]).read()
statements = text.split(";")
flops = [i for i, statement in enumerate(statements) if re.match(r"\s*sg13g2_sdfr\w+ ", statement)]
victim = flops[len(flops) // 2]
statements[victim], count = re.subn(r"\.SCD\([^()]*\)", ".SCD()", statements[victim])
if count != 1:
    sys.exit("no SCD pin found")
open(sys.argv[2], "w").write(";".join(statements))
