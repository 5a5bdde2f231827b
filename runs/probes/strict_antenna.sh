#!/bin/sh
# The stricter antenna deck of the release record (section Stricter antenna deck), run by hand
# outside the flow and sign-off. It makes a run-time copy of the kit's KLayout antenna deck in
# WORK, outside the checkout, in which a gate is exempt only where a diffusion of more than
# 0.16 um2 is joined to it at or below the metal being judged, and runs it on one GDS.
#   runs/probes/strict_antenna.sh GDS TOPCELL WORK
# Prints the number of markers in each category of WORK/antenna.lyrdb; exits 1 if there is any,
# 2 if the copy or the run fails.
set -eu
[ $# -eq 3 ] || { echo "usage: $0 GDS TOPCELL WORK" >&2; exit 2; }
gds=$1; top=$2; work=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$work"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$work/strict.drc"
# the copy must differ from the kit's deck in exactly its four edited lines
changed=$(diff "$decks/antenna.drc" "$work/strict.drc" | grep -c '^>' || true)
[ "$changed" -eq 4 ] || { echo "strict_antenna: the deck copy changed $changed lines, not 4" >&2; exit 2; }
rm -f "$work/antenna.lyrdb"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
    >"$work/klayout.log" 2>&1 || { echo "strict_antenna: klayout failed, see $work/klayout.log" >&2; exit 2; }
[ -s "$work/antenna.lyrdb" ] || { echo "strict_antenna: no report written" >&2; exit 2; }
python3 - "$work/antenna.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
categories = [c.findtext("name") for c in root.find("categories")]
counts = {name: 0 for name in categories}
for item in root.find("items"):
    name = item.findtext("category").strip("'")
    if name not in counts:
        sys.exit(f"strict_antenna: marker in unknown category {name}")
    counts[name] += 1
total = sum(counts.values())
print(f"{len(categories)} categories, {total} markers")
for name in categories:
    if counts[name]:
        print(f"  {name}: {counts[name]}")
sys.exit(1 if total else 0)
EOF
