#!/usr/bin/env bash
# Usage: tests/cases/strict_antenna_late_diode.sh WORK_DIR
set -u -o pipefail

work=$(realpath -m "$1")
cd "$(dirname "$0")/../.."
mkdir -p "$work"

# LAYOUTS
# One 1 um2 gate under a 500 um2 Metal1 plate, with a diode joined to the
# plate on Metal1 (early) or only through Metal2 (late). The kit's own deck
# passes both.
cat > "$work/layouts.py" <<'EOF'
import pya

for name, bridge in (("early", False), ("late", True)):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)

    def box(layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(*layer)).insert(pya.DBox(x0, y0, x1, y1))

    box((1, 0), 0, 0, 3, 1)
    box((5, 0), 1, -0.5, 2, 3)
    box((6, 0), 1.4, 2.2, 1.56, 2.36)
    box((8, 0), 1.2, 2.0, 11.2, 52.0)
    if bridge:
        box((1, 0), 20, 5, 21, 6)
        box((6, 0), 20.4, 5.4, 20.56, 5.56)
        box((8, 0), 20.0, 5.0, 21.0, 6.0)
        box((19, 0), 20.4, 5.4, 20.59, 5.59)
        box((19, 0), 10.4, 5.4, 10.59, 5.59)
        box((10, 0), 10.2, 5.2, 20.8, 5.8)
    else:
        box((1, 0), 5, 5, 6, 6)
        box((6, 0), 5.4, 5.4, 5.56, 5.56)
    layout.write(f"{output}/{name}.gds")
EOF
klayout -b -r "$work/layouts.py" -rd output="$work" || { echo "FAIL  strict_antenna_late_diode: layouts not written"; exit 1; }

# CHECKS
STRICT_ANTENNA_THREADS=1 scripts/strict_antenna.sh "$work/early.gds" early "$work/early.lyrdb"
early=$?
late_output=$(STRICT_ANTENNA_THREADS=1 scripts/strict_antenna.sh "$work/late.gds" late "$work/late.lyrdb" 2>&1)
late=$?
echo "$late_output"
if [ $early -eq 0 ] && [ $late -ne 0 ] && grep -q "500.0  Metal1 500  over" <<< "$late_output"; then
  echo "PASS  strict_antenna_late_diode: the diode joined through Metal2 leaves the gate at 500"
  exit 0
fi
echo "FAIL  strict_antenna_late_diode: early diode exit $early, late diode exit $late"
exit 1
