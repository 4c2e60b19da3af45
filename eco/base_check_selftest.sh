#!/bin/bash
# Shows that the ECO's base check (eco/base_digest.py) passes on an unchanged copy of a stage and fails on a
# copy with one flip-flop moved by one placement site.
#
#   eco/base_check_selftest.sh [STAGE]
set -euo pipefail
cd "$(dirname "$0")/.."
stage=${1:-place}
build=${FLOW_BUILD:-build/ssbs}
top=${DESIGN_TOP:-ssbs}
db=$build/$stage/$top.odb
test -f "$db" || { echo "base_check_selftest: no database $db"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# REFERENCE
make -s stage-digests DIGEST_STAGES="$stage"
python3 eco/base_digest.py write "$build" "$work/base_digest.tsv" "$stage"

# COPIES
for copy in same moved; do
  mkdir -p "$work/$copy/$stage"
  cp "$build/$stage/report.txt" "$work/$copy/$stage/"
done
cp "$db" "$work/same/$stage/$top.odb"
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
for copy in same moved; do
  openroad -python -no_splash -exit flow/stage_digest.py "$work/$copy/$stage/$top.odb" "$work/$copy/$stage/digest.txt" > /dev/null
done

# CHECKS
echo "unchanged copy:"
python3 eco/base_digest.py check "$work/same" "$work/base_digest.tsv" || { echo "base_check_selftest: FAIL, an unchanged copy differs"; exit 1; }
echo "copy with one flip-flop moved:"
if python3 eco/base_digest.py check "$work/moved" "$work/base_digest.tsv"; then
  echo "base_check_selftest: FAIL, the moved flip-flop was not seen"; exit 1
fi
echo "base_check_selftest: PASS"
