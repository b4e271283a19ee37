#!/usr/bin/env bash
# Stuck-at pattern simulation of a layout netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

database=""
netlist=""
patterns=""
stil=""
chains=scan/chains.txt
pins=scan/test_pins.txt
work=build/atpg/pattern_sim
report=""
jobs=4
chunks=""
range=""
flip_pattern=""
mutation=""
run_name=$(basename "$root")
commit=$(git rev-parse --short HEAD 2> /dev/null || echo unknown)
time_limit=14400

fail() {
  echo "$1"
  echo "PATTERN FAIL"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case "$1" in
    --db) database=$2 ;;
    --netlist) netlist=$2 ;;
    --patterns) patterns=$2 ;;
    --stil) stil=$2 ;;
    --chains) chains=$2 ;;
    --pins) pins=$2 ;;
    --work) work=$2 ;;
    --report) report=$2 ;;
    --jobs) jobs=$2 ;;
    --chunks) chunks=$2 ;;
    --range) range=$2 ;;
    --flip-expect) flip_pattern=$2 ;;
    --mutate) mutation=$2 ;;
    --run) run_name=$2 ;;
    --commit) commit=$2 ;;
    --time-limit) time_limit=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done

# Collect the tools and inputs
[ -n "$database" ] || [ -n "$netlist" ] || fail "give --db or --netlist"
[ -z "$database" ] || [ -z "$netlist" ] || fail "give --db or --netlist, not both"
[ -n "$patterns" ] || [ -n "$stil" ] || patterns=build/atpg/patterns.txt
[ -z "$patterns" ] || [ -z "$stil" ] || fail "give --patterns or --stil, not both"
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "--jobs $jobs is not a count"
chunks=${chunks:-$jobs}
[[ "$chunks" =~ ^[1-9][0-9]*$ ]] || fail "--chunks $chunks is not a count"
[ -z "$flip_pattern" ] || [[ "$flip_pattern" =~ ^[0-9]+$ ]] || fail "--flip-expect $flip_pattern is not a pattern number"
[ -z "$mutation" ] || [[ "$mutation" == *=* ]] || fail "--mutate takes INSTANCE=CELL"
tools=(yosys verilator python3 timeout)
[ -z "$database" ] || tools+=(openroad)
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in ${database:+"$database"} ${netlist:+"$netlist"} ${patterns:+"$patterns"} ${stil:+"$stil"} "$chains" "$pins" \
    tb/pattern_tb.sv tb/kit_cells.sv scripts/kit_models.sh atpg/stil.py atpg/vectors.py; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
report=${report:-$work/pattern_sim.txt}
rm -f "$report" "$work"/chunk*.log
started=$(date +%s)

# Write the netlist
if [ -n "$database" ]; then
  echo "writing the netlist of $database"
  cat > "$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog $work/netlist.v
EOF
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist, see $work/write_netlist.log"
  source_netlist=$database
else
  echo "reading the netlist $netlist"
  cp "$netlist" "$work/netlist.v"
  source_netlist=$netlist
fi
[ -s "$work/netlist.v" ] || fail "no netlist in $work/netlist.v"
echo "netlist has $(grep -c '^ *sg13g2_\|^ *RM_' "$work/netlist.v") cell and macro instances"

# Rename instances that share a net's name
# Verilator cannot build an instance and a net of one name, so such an instance takes a suffix; the patterns only see ports, so the names need not come back.
awk '
  NR == FNR { if ($1 == "wire") { name = $2; sub(/;$/, "", name); wires[name] = 1 } next }
  $1 ~ /^(sg13g2_|RM_)/ && ($2 in wires) {
    name = $2
    at = index($0, " " name " ") + length(name) + 1
    $0 = substr($0, 1, at - 1) "_cell" substr($0, at)
    renamed++
  }
  { print }
  END { print renamed + 0 > "/dev/stderr" }' "$work/netlist.v" "$work/netlist.v" > "$work/netlist_renamed.v" 2> "$work/renamed.txt" \
  || fail "could not rename instances in the netlist"
mv "$work/netlist_renamed.v" "$work/netlist.v"
echo "renamed $(cat "$work/renamed.txt") instances that share a net's name"

# Build the kit models
scripts/kit_models.sh "$work" > "$work/kit_models.log" 2>&1 || { cat "$work/kit_models.log"; fail "no kit models"; }
mapfile -t models < "$work/models.txt"
echo "kit models: ${models[*]##*/}"

# Change the function of one gate
# The new cell takes the old cell's nets pin by pin, inputs in the order of the two models and the output last, so a buffer may become an inverter with another output pin name.
cell_pins() {
  awk -v cell="$1" '
    /^module / { name = $2; sub(/\(.*/, "", name) }
    name == cell && $1 == "input" { sub(/;$/, "", $2); inputs = inputs " " $2 }
    name == cell && $1 == "output" { sub(/;$/, "", $2); outputs = outputs " " $2 }
    END { print inputs " ->" outputs }' "$work/cells.v"
}
if [ -n "$mutation" ]; then
  instance=${mutation%%=*}
  new_cell=${mutation#*=}
  old_cell=$(awk -v name="$instance" '
    $1 ~ /^sg13g2_/ && ($2 == name || $2 == "\\" name || $2 == name "_cell" || $2 == "\\" name "_cell") { print $1; exit }' "$work/netlist.v")
  [ -n "$old_cell" ] || fail "no cell instance $instance in the netlist"
  old_pins=$(cell_pins "$old_cell")
  new_pins=$(cell_pins "$new_cell")
  [ "$new_pins" != " ->" ] || fail "no cell model $new_cell"
  [ "$(sed 's/[A-Z][A-Z0-9_]*/pin/g' <<< "$old_pins")" = "$(sed 's/[A-Z][A-Z0-9_]*/pin/g' <<< "$new_pins")" ] \
    || fail "$old_cell ($old_pins) and $new_cell ($new_pins) differ in their pin counts"
  awk -v name="$instance" -v old="$old_cell" -v new="$new_cell" -v old_pins="${old_pins/->/}" -v new_pins="${new_pins/->/}" '
    BEGIN { count = split(old_pins, from, " "); split(new_pins, to, " ") }
    !inside && $1 == old && ($2 == name || $2 == "\\" name || $2 == name "_cell" || $2 == "\\" name "_cell") { inside = 1; sub(old, new) }
    inside {
      for (pin = 1; pin <= count; pin++) gsub("\\." from[pin] "\\(", ".@" pin "@(")
      for (pin = 1; pin <= count; pin++) gsub("\\.@" pin "@\\(", "." to[pin] "(")
      if ($0 ~ /\);[ \t]*$/) { inside = 0; changed++ }
    }
    { print }
    END { if (changed != 1) exit 1 }' "$work/netlist.v" > "$work/netlist_mutated.v" || fail "could not change $instance"
  mv "$work/netlist_mutated.v" "$work/netlist.v"
  echo "changed $instance from $old_cell ($old_pins) to $new_cell ($new_pins)"
fi

# Write the STIL
if [ -n "$patterns" ]; then
  stil=$work/briar_vrc.stil
  python3 -m atpg.stil --patterns "$patterns" --chains "$chains" --pins "$pins" --out "$stil" --run "$run_name" --commit "$commit" \
    || fail "no STIL from $patterns"
fi

# Expand the vectors
rm -rf "$work/vectors"
python3 -m atpg.vectors --stil "$stil" --out "$work/vectors" --chunks "$chunks" --jobs "$jobs" ${range:+--patterns "$range"} \
  || fail "no vectors from $stil"
[ -s "$work/vectors/chunks.txt" ] || fail "no chunk list in $work/vectors"

# Flip one expected bit
if [ -n "$flip_pattern" ]; then
  flipped=""
  while read -r number file first last cycles; do
    [ "$number" != "#" ] || continue
    [ "$flip_pattern" -ge "$first" ] && [ "$flip_pattern" -le "$last" ] || continue
    flipped=$(awk -v pattern="$flip_pattern" -v out="$work/vectors/$file.flipped" '
      $1 == "O" { for (port = 2; port <= NF; port++) names[port - 1] = $port }
      $1 == "V" && $2 == pattern && !done && match($8, /[01]/) {
        bit = substr($8, RSTART, 1)
        $8 = substr($8, 1, RSTART - 1) (bit == "0" ? "1" : "0") substr($8, RSTART + 1)
        done = 1
        printf "line %d, %s expected %s now %s", NR, names[RSTART], bit, (bit == "0" ? "1" : "0") > "/dev/stderr"
      }
      { print > out }' "$work/vectors/$file" 2>&1 >/dev/null)
    mv "$work/vectors/$file.flipped" "$work/vectors/$file"
    flipped="$file $flipped"
  done < "$work/vectors/chunks.txt"
  [[ "$flipped" == *expected* ]] || fail "pattern $flip_pattern has no compared bit to flip"
  echo "flipped an expected bit of pattern $flip_pattern: $flipped"
fi

# Compile
# The compiled bench is kept while the netlist, the models and the bench are unchanged, because a flip or a second pattern set needs no new build.
sources=(tb/pattern_tb.sv tb/kit_cells.sv "$work/netlist.v" "${models[@]}")
stamp=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ -x "$work/obj/pattern_tb" ] && [ "$(cat "$work/obj/sources.sha256" 2> /dev/null)" = "$stamp" ]; then
  echo "reusing the bench compiled from the same netlist and models"
else
  echo "compiling with verilator"
  compile_started=$(date +%s)
  rm -rf "$work/obj"
  if ! verilator --binary --timing -j "$jobs" -O2 \
      --top-module pattern_tb --Mdir "$work/obj" -o pattern_tb \
      -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
      "${sources[@]}" > "$work/compile.log" 2>&1; then
    grep -m 20 "%Error" "$work/compile.log" || tail -n 20 "$work/compile.log"
    fail "verilator failed, see $work/compile.log"
  fi
  echo "$stamp" > "$work/obj/sources.sha256"
  echo "compiled in $(( $(date +%s) - compile_started )) s"
fi

# Run the chunks
chunk_count=$(grep -vc '^#' "$work/vectors/chunks.txt" || true)
echo "running $chunk_count chunks on $jobs jobs"
run_started=$(date +%s%N)
while read -r number file first last cycles; do
  [ "$number" != "#" ] || continue
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  (
    timeout "$time_limit" "$work/obj/pattern_tb" "+vectors=$work/vectors/$file" < /dev/null > "$work/chunk$number.log" 2>&1 || true
    echo "  chunk $number done after $(( ($(date +%s%N) - run_started) / 1000000000 )) s: $(grep -m 1 '^summary' "$work/chunk$number.log" | cut -d: -f2- || echo 'no summary')"
  ) &
done < "$work/vectors/chunks.txt"
wait
run_milliseconds=$(( ($(date +%s%N) - run_started) / 1000000 ))
run_time="$(( run_milliseconds / 1000 )).$(printf '%03d' $(( run_milliseconds % 1000 ))) s"

# Gather the verdicts
passed=0
total_cycles=0
total_mismatches=0
table=""
while read -r number file first last cycles; do
  [ "$number" != "#" ] || continue
  log=$work/chunk$number.log
  verdict=$(grep -E '^PATTERN (PASS|FAIL)$' "$log" | tail -n 1 || true)
  summary=$(grep '^summary ' "$log" | tail -n 1 || true)
  simulated=$(sed -n 's/^summary [^:]*: \([0-9]*\) cycles.*/\1/p' <<< "$summary")
  mismatches=$(sed -n 's/.* \([0-9]*\) mismatches in .*/\1/p' <<< "$summary")
  note=""
  if [ -z "$verdict" ] || [ -z "$summary" ]; then
    note="no verdict (crash or time limit), see $log"
    verdict="PATTERN FAIL"
  elif [ "$simulated" != "$cycles" ]; then
    note="simulated $simulated of $cycles cycles"
    verdict="PATTERN FAIL"
  fi
  mismatches=${mismatches:-unknown}
  [ "$mismatches" = unknown ] || total_mismatches=$(( total_mismatches + mismatches ))
  total_cycles=$(( total_cycles + cycles ))
  [ "$verdict" != "PATTERN PASS" ] || passed=$(( passed + 1 ))
  line="chunk $number: patterns $first to $last, $cycles cycles, $mismatches mismatches, ${verdict#PATTERN }${note:+, $note}"
  echo "$line"
  table+="$line"$'\n'
  if [ "$verdict" != "PATTERN PASS" ]; then
    grep -E '^(mismatch|pattern) ' "$log" | head -n 20 | sed 's/^/    /' || true
  fi
done < "$work/vectors/chunks.txt"
speed=$(( total_cycles * 1000 / (run_milliseconds > 0 ? run_milliseconds : 1) ))
echo "total: $passed of $chunk_count chunks passed, $total_mismatches mismatches, $total_cycles cycles in $run_time on $jobs jobs ($speed cycles/s), $(( $(date +%s) - started )) s in all"

# Write the report
verdict="PATTERN FAIL"
[ "$passed" -ne "$chunk_count" ] || [ "$chunk_count" -eq 0 ] || verdict="PATTERN PASS"
{
  echo "# Stuck-at pattern simulation of briar_vrc"
  echo "run $run_name, commit $commit"
  echo "netlist: $source_netlist${mutation:+, with $mutation}"
  echo "netlist sha256 $(sha256sum "$source_netlist" | cut -d' ' -f1)"
  echo "STIL: $stil"
  [ -z "$patterns" ] || echo "patterns: $patterns"
  [ -z "$flip_pattern" ] || echo "flipped expected bit: pattern $flip_pattern, $flipped"
  echo "simulator: $(verilator --version), cells from the typical Liberty, no delays"
  echo
  printf '%s' "$table"
  echo
  echo "total: $passed of $chunk_count chunks passed, $total_mismatches mismatches, $total_cycles cycles"
  echo "run time: $run_time on $jobs jobs, $speed cycles/s; $(( $(date +%s) - started )) s with netlist, STIL, vectors and build"
  echo "$verdict"
} > "$report"
echo "wrote $report"
echo "$verdict"
[ "$verdict" = "PATTERN PASS" ]
