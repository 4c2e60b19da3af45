#!/bin/bash
# Shows that the stage digest comparison (flow/stage_digest.py, flow/digest_compare.py) fails on a changed
# database and passes on an unchanged copy. It takes one stage database of the build (STAGE, default cts),
# copies it as it is, and writes a second copy with one flip-flop moved by one placement site.
#
#   tests/digest_selftest.sh [STAGE]
set -euo pipefail
cd "$(dirname "$0")/.."
stage=${1:-cts}
build=${FLOW_BUILD:-build/ssbs}
top=${DESIGN_TOP:-ssbs}
db=$build/$stage/$top.odb
test -f "$db" || { echo "digest_selftest: no database $db"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/same/$stage" "$work/moved/$stage"
cp "$db" "$work/same/$stage/$top.odb"
cp "$build/$stage/report.txt" "$build/$stage/inputs.sha256" "$work/same/$stage/"
cp "$build/$stage/report.txt" "$build/$stage/inputs.sha256" "$work/moved/$stage/"
cat > "$work/move.tcl" <<TCL
read_db $db
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isSequential] && ![\$inst isFixed]} break
}
set site [[[lindex [\$block getRows] 0] getSite] getWidth]
lassign [\$inst getLocation] x y
\$inst setLocation [expr {\$x + \$site}] \$y
puts "moved [\$inst getName] by \$site database units"
write_db $work/moved/$stage/$top.odb
TCL
openroad -exit -no_splash "$work/move.tcl" | grep '^moved'
for copy in "$build" "$work/same" "$work/moved"; do
  if [ "$copy" = "$build" ]; then make -s stage-digests DIGEST_STAGES="$stage"; continue; fi
  openroad -python -no_splash -exit flow/stage_digest.py "$copy/$stage/$top.odb" "$copy/$stage/digest.txt" > /dev/null
done
echo "unchanged copy:"
python3 flow/digest_compare.py "$build" "$work/same" "$stage" || { echo "digest_selftest: FAIL, an unchanged copy differs"; exit 1; }
echo "copy with one flip-flop moved:"
if python3 flow/digest_compare.py "$build" "$work/moved" "$stage"; then
  echo "digest_selftest: FAIL, the moved flip-flop was not seen"; exit 1
fi
echo "digest_selftest: PASS"
