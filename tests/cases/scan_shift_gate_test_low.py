import re
import sys

text = open(sys.argv[1]).read()
statements = text.split(";")
gates = [i for i, statement in enumerate(statements) if re.match(r"\s*sg13g2_slgcp_1 ", statement)]
if not gates:
    sys.exit("no clock gate found")
statements[gates[0]] = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", statements[gates[0]])
open(sys.argv[2], "w").write(";".join(statements))
