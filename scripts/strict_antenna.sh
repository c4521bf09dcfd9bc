#!/usr/bin/env bash
# Usage: scripts/strict_antenna.sh GDS TOPCELL [REPORT]
set -u -o pipefail

if [ $# -lt 2 ]; then
  sed -n '2s/^# //p' "$0" >&2
  exit 2
fi
gds=$(realpath -m "$1")
top=$2
report=$(realpath -m "${3:-${gds%.gds}_strict_antenna.lyrdb}")
limit=${STRICT_ANTENNA_LIMIT:-220}
threads=${STRICT_ANTENNA_THREADS:-4}
time_limit=${STRICT_ANTENNA_TIMEOUT:-7200}

fail() {
  echo "strict_antenna: FAIL $*" >&2
  exit 1
}

# INPUTS
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -r "$decks/antenna.drc" ] || fail "no antenna deck under \$PDK_ROOT ($decks)"
command -v klayout >/dev/null || fail "klayout not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -r "$gds" ] || fail "$gds cannot be read"
mkdir -p "$(dirname "$report")" || fail "no folder for $report"

# STRICT DECK
# The kit's deck counts a diode anywhere on the net. This copy gives every
# layer's ratio as zero only where a diode is joined to the gate through the
# layers made so far, and checks every gate against the ratio without diode.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
deck=$work/strict_antenna.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck" || fail "strict deck not written"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' "script_dir = '$decks'"; do
  [ "$(grep -cF "$edit" "$deck")" = 1 ] || fail "the kit's antenna deck has changed: '$edit' not made exactly once"
done

# RUN
# KLayout exits 0 when it cannot write the report, so the log is searched for
# errors and the report must be new.
log=${report%.lyrdb}.log
rm -f "$report"
start=$SECONDS
timeout "$time_limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  -rd threads="$threads" > "$log" 2>&1
status=$?
[ $status = 124 ] && fail "deck stopped after $time_limit s (log $log)"
[ $status = 0 ] || fail "klayout exited $status (log $log)"
grep -q 'ERROR' "$log" && fail "$(grep -m1 'ERROR' "$log") (log $log)"
[ -s "$report" ] || fail "no report written (log $log)"
echo "strict_antenna: $gds ($top) in $((SECONDS - start)) s, report $report"

# REPORT
python3 - "$report" "$top" "$limit" <<'EOF'
import sys
import xml.etree.ElementTree as ElementTree

report, top, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
metals = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
layers = {"m1_ratio": "Metal1", "m2_ratio": "Metal2", "m3_ratio": "Metal3", "m4_ratio": "Metal4",
          "m5_ratio": "Metal5", "tm1_ratio": "TopMetal1", "tm2_ratio": "TopMetal2"}
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
expected = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
expected |= {f"Ant.{rule}_{metal}" for metal in metals for rule in "be"}
expected |= {f"Ant.{rule}_{via}" for via in vias for rule in "df"}


def fail(text):
    print(f"strict_antenna: FAIL {text}", file=sys.stderr)
    sys.exit(1)


try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report unreadable: {error}")
if root.findtext("top-cell") != top:
    fail(f"report is for cell {root.findtext('top-cell')}, not {top}")
found = {name.text for name in root.iter("name") if name.text and name.text.startswith("Ant.")}
if expected - found:
    fail(f"report lacks {', '.join(sorted(expected - found))}: the deck did not run to its end")

# Each gate shape once (a gate's n and p devices are two), with its highest
# cumulative ratio and the layers that make it.
gates = {}
others = []
for item in root.find("items").iter("item"):
    category = item.findtext("category").strip("'")
    values = [value.text for value in item.iter("value")]
    polygon = next((text for text in values if text.startswith("polygon:")), None)
    tags = {}
    for text in values:
        if text.startswith("[#"):
            name, _, number = text[2:].partition("] float: ")
            tags[name] = float(number)
    if polygon is None:
        fail(f"item of {category} without a polygon")
    points = [tuple(float(v) for v in point.split(",")) for point in polygon[9:].strip(" ()").split(";")]
    where = (item.findtext("cell"), round(sum(x for x, _ in points) / len(points), 2),
             round(sum(y for _, y in points) / len(points), 2))
    metal = category.removeprefix("Ant.b_")
    if metal not in metals:
        others.append((category, where))
        continue
    if metals[metal] not in tags:
        fail(f"item of {category} at {where} has no {metals[metal]}")
    ratio = tags[metals[metal]]
    if where not in gates or ratio > gates[where][0]:
        parts = ", ".join(f"{layers[tag]} {value:.0f}" for tag, value in tags.items() if tag in layers and value > 0)
        gates[where] = (ratio, metal, parts)

print(f"{'cell':16} {'x um':>10} {'y um':>10} {'ratio':>7}  layers")
for where, (ratio, metal, parts) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
    mark = "  over" if ratio > limit else ""
    print(f"{where[0]:16} {where[1]:10.2f} {where[2]:10.2f} {ratio:7.1f}  {parts}{mark}")
for category, where in others:
    print(f"{category}: {where[0]} ({where[1]}, {where[2]})")
over = sum(1 for ratio, _, _ in gates.values() if ratio > limit)
print(f"strict_antenna: {len(gates)} gate shapes at the kit's ratio or above, {over} over {limit:g}, "
      f"{len(others)} other markers")
sys.exit(1 if over or others else 0)
EOF
status=$?
[ $status = 0 ] || fail "see the table above"
echo "strict_antenna: PASS"
