import re
import sys

text = open(sys.argv[1]).read()
statements = text.split(";")
flops = [i for i, statement in enumerate(statements) if re.match(r"\s*sg13g2_sdfr\w+ ", statement)]
victim = flops[2 * len(flops) // 3]
statements[victim], count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b0)", statements[victim])
if count != 1:
    sys.exit("no RESET_B pin found")
open(sys.argv[2], "w").write(";".join(statements))
