#!/usr/bin/env bash
# Scan shift simulation of a layout netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

database=build/briar_vrc/6_cts.odb
chains=scan/chains.txt
random_cycles=""
vcd=build/briar_vrc/shift_activity.vcd
work=build/briar_vrc/shift_sim

fail() {
  echo "$1"
  echo "SHIFT FAIL"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --db) database=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --random) random_cycles=$2; shift 2 ;;
    --vcd) vcd=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done

# Collect the tools and models
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$database" "$chains" tb/shift_tb.sv tb/kit_cells.sv scripts/kit_models.sh scripts/chain_lengths.sh; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
started=$(date +%s)

# Count the chains
lengths=$(scripts/chain_lengths.sh "$chains") || fail "cannot read $chains: $lengths"
echo "chain lengths from $chains: $lengths"

# Write the netlist
echo "writing the netlist of $database"
cat > "$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog $work/netlist.v
EOF
openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $work/write_netlist.log"
[ -s "$work/netlist.v" ] || fail "openroad wrote no netlist"
echo "netlist has $(grep -c '^ sg13g2_\|^ RM_' "$work/netlist.v") cell and macro instances"

# Rename instances that share a net's name
# Verilator cannot build an instance and a net of one name, which repair and clock buffers often have, so such an instance takes a suffix, which is taken off again in the activity file.
: > "$work/renamed.txt"
awk -v list="$work/renamed.txt" '
  NR == FNR { if ($1 == "wire") { name = $2; sub(/;$/, "", name); wires[name] = 1 } next }
  $1 ~ /^(sg13g2_|RM_)/ && ($2 in wires) {
    name = $2
    at = index($0, " " name " ") + length(name) + 1
    $0 = substr($0, 1, at - 1) "_cell" substr($0, at)
    print (substr(name, 1, 1) == "\\" ? substr(name, 2) : name) > list
  }
  { print }' "$work/netlist.v" "$work/netlist.v" > "$work/netlist_renamed.v" \
  || fail "could not rename instances in the netlist"
mv "$work/netlist_renamed.v" "$work/netlist.v"
echo "renamed $(wc -l < "$work/renamed.txt") instances that share a net's name"

# Build the kit models
scripts/kit_models.sh "$work" > "$work/kit_models.log" 2>&1 || { cat "$work/kit_models.log"; fail "no kit models"; }
mapfile -t models < "$work/models.txt"

# Compile
echo "compiling with verilator"
rm -rf "$work/obj"
if ! verilator --binary --timing --trace -j 4 -O2 \
    --top-module shift_tb --Mdir "$work/obj" -o shift_tb \
    -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    tb/shift_tb.sv tb/kit_cells.sv "$work/netlist.v" "${models[@]}" \
    > "$work/compile.log" 2>&1; then
  grep -m 20 "%Error" "$work/compile.log" || tail -n 20 "$work/compile.log"
  fail "verilator failed, see $work/compile.log"
fi
echo "compiled in $(( $(date +%s) - started )) s"

# Run
arguments=($lengths)
if [ -n "$random_cycles" ]; then
  mkdir -p "$(dirname "$vcd")"
  arguments+=("+random_cycles=$random_cycles" "+vcd=$vcd")
  verdict_wanted="SHIFT RANDOM DONE"
else
  verdict_wanted="SHIFT PASS"
fi
echo "running"
"$work/obj/shift_tb" "${arguments[@]}" 2>&1 | tee "$work/run.log" || true
verdict=$(grep -E "^SHIFT (PASS|FAIL|RANDOM DONE)$" "$work/run.log" | tail -n 1 || true)
echo "finished in $(( $(date +%s) - started )) s"
[ -n "$verdict" ] || fail "the simulation ended without a verdict"
if [ "$verdict" != "$verdict_wanted" ]; then
  [ "$verdict" = "SHIFT FAIL" ] || echo "SHIFT FAIL"
  exit 1
fi
if [ -n "$random_cycles" ]; then
  [ -s "$vcd" ] || fail "no activity was written to $vcd"

  # Restore the renamed instances
  awk -v list="$work/renamed.txt" '
    BEGIN { while ((getline name < list) > 0) renamed[name "_cell"] = name }
    $1 == "$scope" && ($3 in renamed) { $3 = renamed[$3]; restored++ }
    { print }
    END { print restored + 0 > "/dev/stderr" }' "$vcd" > "$vcd.restored" 2> "$work/restored.txt" \
    || fail "could not restore instance names in $vcd"
  mv "$vcd.restored" "$vcd"
  echo "restored $(cat "$work/restored.txt") instance names in $vcd"
  echo "wrote $vcd ($(du -h "$vcd" | cut -f1))"
fi
