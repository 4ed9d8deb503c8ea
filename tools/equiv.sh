#!/bin/bash
set -euo pipefail

netlist=$1
stages=$2
work=$3
kind=$4
shift 4

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir "$work/in"

liberty=""
for library in $SLOW_LIBERTY; do
  liberty+="'$library', "
done

# reference from the RTL
remove=()
if [ "$kind" = scan ]; then
  remove=(--remove-port scan_out)
fi
gatesyn ref --top rde $(printf -- '--lib %s ' $SLOW_LIBERTY) "${remove[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# netlist under test
# Stitching drives scan_out, which the RTL ties low, so the copy turns that port into a wire.
if [ "$kind" = scan ]; then
  python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("scan_out is not an output of " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + body)
PY
  scan="constants: {scan_en: 0}"
else
  cp "$netlist" "$work/in/net.v"
  scan=""
fi

hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@SCAN@|$scan|" -e "s|@HINTS@|$hints|" \
  tools/equiv.job > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
