import re
import sys

text = open(sys.argv[1]).read()
statements = text.split(";")
flops = [i for i, statement in enumerate(statements) if re.match(r"\s*sg13g2_sdfr\w+ ", statement)]

# A flop whose functional input is its scan input would still shift.
for victim in flops[len(flops) // 3:]:
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", statements[victim]))
    if pins.get("D", "").strip() != pins.get("SCD", "").strip():
        break
statements[victim] = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", statements[victim])
open(sys.argv[2], "w").write(";".join(statements))
