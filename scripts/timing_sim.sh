#!/usr/bin/env bash
# Scan test simulation with SDF delays
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

database=build/briar_vrc/final.odb
spef_dir=build/signoff/briar_vrc/parasitics
patterns=build/atpg/patterns.txt
chains=scan/chains.txt
pins=scan/test_pins.txt
corners="slow fast"
stages="flush patterns"
capture_count=8
work=build/briar_vrc/timing_sim
jobs=4
time_limit=7200

fail() {
  echo "$1"
  echo "TIMING FAIL"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case "$1" in
    --db) database=$2 ;;
    --spef-dir) spef_dir=$2 ;;
    --patterns) patterns=$2 ;;
    --chains) chains=$2 ;;
    --pins) pins=$2 ;;
    --corners) corners=$2 ;;
    --stages) stages=$2 ;;
    --captures) capture_count=$2 ;;
    --work) work=$2 ;;
    --jobs) jobs=$2 ;;
    --time-limit) time_limit=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
[ -n "$stages" ] && [ -n "$corners" ] || fail "no stage or no corner to run"
for stage in $stages; do
  [[ "$stage" =~ ^(flush|patterns)$ ]] || fail "unknown stage $stage"
done
for corner in $corners; do
  [[ "$corner" =~ ^(slow|fast)$ ]] || fail "unknown corner $corner"
done
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "--jobs $jobs is not a count"
[[ "$capture_count" =~ ^[1-9][0-9]*$ ]] || fail "--captures $capture_count is not a count"
run_patterns=0
[[ " $stages " != *" patterns "* ]] || run_patterns=1

# Collect the tools and inputs
for tool in openroad iverilog vvp make perl python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
kit_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
)
sram_models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
declare -A spef_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
inputs=("$database" "$chains" scripts/chain_lengths.sh flow/write_sdf.tcl flow/config.mk constraints/shift.sdc tb/shift_tb.sv "${kit_models[@]}" "${sram_models[@]}")
for corner in $corners; do
  inputs+=("$spef_dir/${spef_name[$corner]}.spef")
done
if [ $run_patterns = 1 ]; then
  inputs+=(tb/pattern_tb.sv "$patterns" "$pins" atpg/stil.py atpg/vectors.py atpg/tester.py)
fi
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
started=$(date +%s)
echo "timing simulation of $database, corners: $corners, stages: $stages"

# Count the chains
lengths=$(scripts/chain_lengths.sh "$chains") || fail "cannot read $chains: $lengths"
echo "chain lengths from $chains: $lengths"

# Read the Liberty lists of the flow
# The Makefile's own settings name each corner's cell, pad and memory Liberty, so they are read from there.
liberty_lists=$(printf 'include flow/config.mk\nshow:\n\t@echo "$(SLOW_LIB_FILES)"\n\t@echo "$(FAST_LIB_FILES)"\n' \
  | make -s -f - show DESIGN_CONFIG="$root/flow/config.mk") || fail "cannot read the Liberty lists of flow/config.mk"
export SLOW_LIB_FILES=$(sed -n 1p <<< "$liberty_lists")
export FAST_LIB_FILES=$(sed -n 2p <<< "$liberty_lists")
for file in $SLOW_LIB_FILES $FAST_LIB_FILES; do
  [ -f "$file" ] || fail "missing Liberty $file"
done

# Copy the kit models
# The kit sets a 10 ps precision, which would round every SDF value to 10 ps, so the copies run at 1 ps.
mkdir -p "$work/models"
for file in "${kit_models[@]}"; do
  sed 's|`timescale 1ns/10ps|`timescale 1ns/1ps|' "$file" > "$work/models/$(basename "$file")"
done
! grep -q 'timescale 1ns/10ps' "$work"/models/*.v || fail "a kit model kept its 10 ps precision"
cat > "$work/models/annotation.v" <<'EOF'
// SDF annotation of the bench's chip
`timescale 1ns/1ps

module sdf_annotation;

    reg [8*1024-1:0] sdf_file;

    initial begin
        if (!$value$plusargs("sdf=%s", sdf_file)) begin
            $display("no +sdf=FILE given");
            $fatal(1);
        end
        $display("annotating %0s", sdf_file);
        $sdf_annotate(sdf_file, `BENCH.dut);
        $display("annotation done");
    end

    // Time the scan outputs from their group's edge
    // The stagger count is zero while rst_n is low, so the n-th clk_core rise after it pulses group n mod 4 in shift, and a rise in capture pulses every group.
    realtime group_edge [0:3] = '{-1.0, -1.0, -1.0, -1.0};
    realtime earliest = 1.0e9;
    realtime latest = 0.0;
    integer edges = 0;
    integer changes = 0;

    always @(posedge `BENCH.clk_core) begin
        if (`BENCH.rst_n === 1'b1) begin
            for (int group = 0; group < 4; group++) begin
                if (`BENCH.scan_en === 1'b0 || group == edges % 4) begin
                    group_edge[group] = $realtime;
                end
            end
            edges = edges + 1;
        end
    end

    always @(negedge `BENCH.rst_n) begin
        edges = 0;
    end

    for (genvar chain = 0; chain < 8; chain++) begin : scan_out
        always @(`BENCH.dose_data[chain]) begin
            if (`BENCH.rst_n === 1'b1 && `BENCH.scan_en === 1'b1 && group_edge[chain / 2] >= 0.0) begin
                changes = changes + 1;
                if ($realtime - group_edge[chain / 2] < earliest) earliest = $realtime - group_edge[chain / 2];
                if ($realtime - group_edge[chain / 2] > latest) latest = $realtime - group_edge[chain / 2];
            end
        end
    end

    // Time the reset pulses at the ports
    realtime reset_fall = -1.0;
    realtime reset_rise = -1.0;
    realtime shortest_pulse = 1.0e9;
    realtime shortest_release = 1.0e9;
    integer pulses = 0;

    always @(negedge `BENCH.rst_n) begin
        reset_fall = $realtime;
    end

    always @(posedge `BENCH.rst_n) begin
        if (reset_fall >= 0.0) begin
            pulses = pulses + 1;
            if ($realtime - reset_fall < shortest_pulse) shortest_pulse = $realtime - reset_fall;
            reset_rise = $realtime;
        end
    end

    always @(posedge `BENCH.clk_core) begin
        if (reset_rise >= 0.0) begin
            if ($realtime - reset_rise < shortest_release) shortest_release = $realtime - reset_rise;
            reset_rise = -1.0;
        end
    end

    final begin
        $display("scan outputs: %0d changes in shift, %.3f to %.3f ns after their group's clk_core rise", changes, earliest, latest);
        if (pulses > 0) begin
            $display("reset pulses: %0d, rst_n low for %.3f ns at the shortest, first clk_core rise %.3f ns after the release at the earliest",
                     pulses, shortest_pulse, shortest_release);
        end
    end

endmodule

// Bond pad
module bondpad_70x70 (
    inout wire pad
);

endmodule
EOF

first_corner=${corners%% *}
for corner in $corners; do
  corner_dir=$work/$corner
  mkdir -p "$corner_dir"
  spef=$spef_dir/${spef_name[$corner]}.spef

  # Write the SDF and its netlist
  echo "$corner: writing the SDF with $(basename "$spef")"
  sdf_started=$(date +%s)
  SDF_CORNER=$corner SDF_DATABASE=$database SDF_SPEF=$spef SDF_FILE=$corner_dir/briar_vrc.sdf SDF_NETLIST=$corner_dir/netlist.v \
    openroad -no_init -exit -threads "$jobs" flow/write_sdf.tcl > "$corner_dir/write_sdf.log" 2>&1 \
    || { tail -n 20 "$corner_dir/write_sdf.log"; fail "$corner: openroad could not write the SDF, see $corner_dir/write_sdf.log"; }
  [ -s "$corner_dir/briar_vrc.sdf" ] && [ -s "$corner_dir/netlist.v" ] || fail "$corner: no SDF or netlist written"
  grep -E '^write_sdf:|unannotated drivers' "$corner_dir/write_sdf.log" | sed "s/^/$corner: /"
  ! grep -q 'STA-1648\|STA-1650' "$corner_dir/write_sdf.log" \
    || fail "$corner: the SPEF names nets or pins that the database lacks, see $corner_dir/write_sdf.log"
  echo "$corner: SDF written in $(( $(date +%s) - sdf_started )) s"

  # Check the SDF against the netlist
  # Tie cells, antenna diodes and bond pads have no timing arcs; every other instance needs a cell entry.
  awk -v corner="$corner" -v report="$corner_dir/sdf_check.txt" '
    function unescape(name) { gsub(/\\/, "", name); return name }
    FNR == NR {
      if ($1 ~ /^(sg13g2_|RM_|bondpad_)/) { name = $2; sub(/^\\/, "", name); type[name] = $1; instances++ }
      next
    }
    $1 == "(INSTANCE" && NF == 2 { name = unescape($2); sub(/\)$/, "", name); cells++; described[name] = 1 }
    $1 == "(CELLTYPE" { celltype = $2; gsub(/"|\)/, "", celltype) }
    $1 == "(IOPATH" || $1 == "(INTERCONNECT" {
      kind = ($1 == "(IOPATH") ? (celltype ~ /^RM_/ ? "macro" : (celltype ~ /IOPad/ ? "pad" : "cell")) : "wire"
      line = $0
      while (match(line, /-?[0-9]+\.[0-9]+/)) {
        value = substr(line, RSTART, RLENGTH) + 0
        line = substr(line, RSTART + RLENGTH)
        if (!(kind in low) || value < low[kind]) low[kind] = value
        if (!(kind in high) || value > high[kind]) high[kind] = value
        if (value < 0) negative++
        values[kind]++
      }
    }
    END {
      for (name in type) {
        if (type[name] ~ /^(sg13g2_tielo|sg13g2_tiehi|sg13g2_antennanp|bondpad_70x70)$/) { arcless++; continue }
        if (!(name in described)) { missing++; if (missing <= 5) printf "%s: no SDF entry for %s (%s)\n", corner, name, type[name] }
      }
      printf "%s: %d netlist instances, %d without timing arcs, %d SDF cells, %d missing\n", corner, instances, arcless, cells, missing + 0
      for (kind in values) printf "%s: %s delays %.4f to %.4f ns (%d values)\n", corner, kind, low[kind], high[kind], values[kind]
      printf "%d %d %.4f %.4f\n", missing + 0, negative + 0, high["cell"], high["wire"] > report
    }' "$corner_dir/netlist.v" "$corner_dir/briar_vrc.sdf" | tee "$corner_dir/sdf_check.log"
  read -r missing negative cell_high wire_high < "$corner_dir/sdf_check.txt"
  [ "$missing" = 0 ] || fail "$corner: $missing instances have no SDF entry"
  [ "$negative" = 0 ] || fail "$corner: $negative negative delays in the SDF"
  awk -v high="$cell_high" 'BEGIN { exit !(high > 0.05 && high < 5.0) }' \
    || fail "$corner: the slowest cell arc, $cell_high ns, is outside 0.05 to 5 ns"
  awk -v high="$wire_high" 'BEGIN { exit !(high < 2.0) }' \
    || fail "$corner: the slowest wire, $wire_high ns, is over 2 ns"
  echo "$cell_high" > "$corner_dir/cell_high.txt"

  # Write the copies that Icarus can read
  # Icarus drops conditional IOPATHs but stops parsing at a condition with a single '&', and stops at a port with a bit select such as a memory's A_DOUT[0], after which the rest of the file goes unannotated. It also splits an instance path at every '.', escaped or not. So the copy leaves out conditional paths and the memory cells, and both copies spell a '.' inside a name as '_'.
  awk '
    $0 == " (CELL" { held = $0; next }
    held != "" {
      skip = ($0 ~ /CELLTYPE "RM_IHPSG13_/)
      if (skip) macros++
      else print held
      held = ""
    }
    skip { if ($0 == " )") skip = 0; next }
    /^ +\(COND / {
      getline
      if ($0 !~ /^ +\(IOPATH .*\)\)\)$/) { printf "conditional path without its IOPATH at line %d\n", NR > "/dev/stderr"; exit 1 }
      conditions++
      next
    }
    { gsub(/\\\./, "_"); print }
    END { printf "%d memory cells and %d conditional paths left out\n", macros, conditions > "/dev/stderr" }' \
    "$corner_dir/briar_vrc.sdf" > "$corner_dir/icarus.sdf" 2> "$corner_dir/icarus_sdf.log" \
    || { cat "$corner_dir/icarus_sdf.log"; fail "$corner: cannot write the SDF copy for Icarus"; }
  echo "$corner: Icarus copy of the SDF: $(cat "$corner_dir/icarus_sdf.log")"
  perl -pe 's/(\\\S+)/(my $name = $1) =~ tr{.}{_}; $name/ge' "$corner_dir/netlist.v" > "$corner_dir/icarus_netlist.v"
  names_before=$(grep -o '\\[^ ]*' "$corner_dir/netlist.v" | sed 's/^\\//' | sort -u | wc -l)
  names_after=$(grep -o '\\[^ ]*' "$corner_dir/icarus_netlist.v" | sed 's/^\\//' | sort -u | wc -l)
  [ "$names_before" = "$names_after" ] || fail "$corner: replacing '.' in names merged $(( names_before - names_after )) names"
  if [ "$corner" != "$first_corner" ]; then
    cmp -s "$work/$first_corner/netlist.v" "$corner_dir/netlist.v" \
      || fail "$corner: the netlist differs from the one written with the $first_corner SDF"
  fi
done

# Compare the corners
if [[ " $corners " == *" slow "* && " $corners " == *" fast "* ]]; then
  awk -v slow="$(cat "$work/slow/cell_high.txt")" -v fast="$(cat "$work/fast/cell_high.txt")" 'BEGIN { exit !(fast < slow) }' \
    || fail "the fast corner's slowest cell arc is not below the slow corner's"
  echo "slowest cell arc: $(cat "$work/slow/cell_high.txt") ns slow, $(cat "$work/fast/cell_high.txt") ns fast"
fi

# Cut the pattern set
# The timed run takes the patterns up to the last of the first capture patterns, and on until it holds a reset pattern; numbers stay consecutive, so the cut set is a valid pattern file of its own.
if [ $run_patterns = 1 ]; then
  awk -v wanted="$capture_count" -v out="$work/patterns.txt" '
    $1 == "pattern" {
      if (captures >= wanted && resets > 0) exit
      if ($3 == "capture") captures++
      if ($3 == "reset") resets++
      if ($3 == "flush") flushes++
      taken++
    }
    { print > out }
    END {
      printf "%d %d %d %d\n", taken, flushes, resets, captures
    }' "$patterns" > "$work/patterns_cut.txt"
  read -r taken flushes resets captures < "$work/patterns_cut.txt"
  [ "$captures" -ge "$capture_count" ] || fail "$patterns has $captures capture patterns, $capture_count wanted"
  [ "$resets" -ge 1 ] || fail "$patterns has no reset pattern"
  [ "$flushes" = 2 ] || fail "$patterns starts with $flushes flush patterns instead of 2"
  [ "$(tail -n 1 "$work/patterns.txt")" = "end" ] || fail "the cut pattern set does not end with a whole pattern"
  echo "patterns: $taken taken from $patterns ($flushes flush, $resets reset, $captures capture)"
  reset_timing=$(python3 -c 'from atpg import tester; print(f"rst_n low {tester.RESET_PULSE_NS} ns, release to the next clk_core rise {tester.RESET_RELEASE_TO_EDGE_NS} ns")') \
    || fail "cannot read the reset pulse timing from atpg/tester.py"
  echo "reset pulse of the reset patterns: $reset_timing"
  python3 -m atpg.stil --patterns "$work/patterns.txt" --chains "$chains" --pins "$pins" --out "$work/briar_vrc.stil" \
    > "$work/stil.log" 2>&1 || { tail -n 20 "$work/stil.log"; fail "no STIL from $work/patterns.txt"; }
  rm -rf "$work/vectors"
  python3 -m atpg.vectors --stil "$work/briar_vrc.stil" --out "$work/vectors" --chunks 1 --jobs 1 \
    > "$work/vectors.log" 2>&1 || { tail -n 20 "$work/vectors.log"; fail "no vectors from $work/briar_vrc.stil"; }
  vector_files=$(awk '$1 != "#" { print $2 }' "$work/vectors/chunks.txt")
  [ -n "$vector_files" ] || fail "no chunk list in $work/vectors"
  for file in $vector_files; do
    [ -s "$work/vectors/$file" ] || fail "missing vector file $work/vectors/$file"
  done
  echo "vectors: $(cd "$work/vectors" && cat $vector_files | grep -c '^V ') cycles in $(wc -w <<< "$vector_files") files"
fi

# Compile the benches
# Each corner picks its own value of the SDF triples, -Tmax for the slow corner and -Tmin for the fast one, because the SDF writes min::max with no typical value.
declare -A delay_choice=([slow]=max [fast]=min)
runs=()
for corner in $corners; do
  corner_dir=$work/$corner
  for stage in $stages; do
    if [ "$stage" = flush ]; then
      bench=shift_tb
      bench_file=tb/shift_tb.sv
    else
      bench=pattern_tb
      bench_file=tb/pattern_tb.sv
    fi
    echo "$corner: compiling $bench with iverilog -T${delay_choice[$corner]}"
    iverilog -g2012 -gspecify -ginterconnect -T"${delay_choice[$corner]}" -DBENCH="$bench" \
      -s "$bench" -s sdf_annotation -o "$corner_dir/$bench.vvp" \
      "$bench_file" "$corner_dir/icarus_netlist.v" "$work/models/annotation.v" "$work"/models/sg13g2_*.v "${sram_models[@]}" \
      > "$corner_dir/compile_$bench.log" 2>&1 \
      || { grep -m 20 -i error "$corner_dir/compile_$bench.log"; fail "$corner: iverilog failed on $bench, see $corner_dir/compile_$bench.log"; }
    sed -E 's/^[^:]*:[0-9]+: //' "$corner_dir/compile_$bench.log" | sort | uniq -c | sort -rn | sed "s/^ */$corner: compile note, /"
    if [ "$stage" = flush ]; then
      runs+=("$corner flush $bench")
    else
      for file in $vector_files; do
        runs+=("$corner $file $bench")
      done
    fi
  done
done

# Run the benches
echo "running ${#runs[@]} simulations on $jobs jobs"
run_started=$(date +%s)
for run in "${runs[@]}"; do
  read -r corner name bench <<< "$run"
  corner_dir=$work/$corner
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  if [ "$name" = flush ]; then
    arguments=($lengths)
  else
    arguments=("+vectors=$work/vectors/$name")
  fi
  (
    begun=$(date +%s)
    timeout "$time_limit" vvp -n "$corner_dir/$bench.vvp" "+sdf=$corner_dir/icarus.sdf" "${arguments[@]}" \
      < /dev/null > "$corner_dir/run_$name.log" 2> "$corner_dir/run_$name.err" || true
    echo "$(( $(date +%s) - begun ))" > "$corner_dir/run_$name.seconds"
    echo "  $corner $name done after $(( $(date +%s) - begun )) s: $(grep -E '^(SHIFT|PATTERN) (PASS|FAIL)$' "$corner_dir/run_$name.log" | tail -n 1 || echo 'no verdict')"
  ) &
done
wait
echo "simulations took $(( $(date +%s) - run_started )) s"

# Judge the annotation and the verdicts
# Icarus 13 rejects an INTERCONNECT on the net of a top-level port (port, pad terminal and bond pad), the board side of the pads; any other SDF message but the timing check notice fails the corner.
overall="TIMING PASS"
report=$work/timing_sim.txt
{
  echo "# Timing simulation of briar_vrc with SDF"
  echo "database: $database"
  echo "SPEF: $spef_dir"
  [ $run_patterns = 0 ] || echo "patterns: $taken of $patterns ($flushes flush, $resets reset, $captures capture)"
  [ $run_patterns = 0 ] || echo "reset pulse of the reset patterns: $reset_timing"
  echo "simulator: $(iverilog -V 2>&1 | head -n 1)"
  for corner in $corners; do
    corner_dir=$work/$corner
    corner_verdict=PASS
    echo "$corner SDF copy for Icarus: $(cat "$corner_dir/icarus_sdf.log"), timing checks not simulated"
    for run in "${runs[@]}"; do
      read -r run_corner name bench <<< "$run"
      [ "$run_corner" = "$corner" ] || continue
      log=$corner_dir/run_$name.log
      seconds=$(cat "$corner_dir/run_$name.seconds" 2> /dev/null || echo unknown)
      unexpected=$corner_dir/run_$name.unexpected
      messages=$(awk -v unexpected="$unexpected" '
        FNR == NR { line[FNR] = $0; next }
        /^SDF WARNING: .*TIMINGCHECK not supported/ { checks++; next }
        /^SDF ERROR: .*Could not find intermodpath/ {
          split($3, where, ":")
          text = line[where[2] + 0]
          split(text, field, " ")
          if (field[2] !~ /\// || field[3] !~ /\// || field[3] ~ /^IO_BOND_/) { ports++; next }
          other++; if (other <= 5) print "    " $0 > "/dev/stderr"
          next
        }
        /^(SDF|VPI|Error:|ERROR:)/ { other++; if (other <= 5) print "    " $0 > "/dev/stderr" }
        END { printf "%d %d %d\n", checks, ports, other }' "$corner_dir/icarus.sdf" "$log")
      read -r checks ports other <<< "$messages"

      # Each rejected INTERCONNECT also leaves one line on the error stream.
      errors=$(grep -vc "^Error: Could not find net. Did you run iverilog with '-ginterconnect'?$" "$corner_dir/run_$name.err" || true)
      net_notes=$(grep -c "^Error: Could not find net" "$corner_dir/run_$name.err" || true)
      if [ "$errors" != 0 ] || [ "$net_notes" != "$ports" ]; then
        echo "$corner $name: $errors unexpected lines and $net_notes net notes for $ports port wires on the error stream"
        head -n 5 "$corner_dir/run_$name.err" | sed 's/^/    /'
        other=$(( other + 1 ))
      fi
      verdict=$(grep -E '^(SHIFT|PATTERN) (PASS|FAIL)$' "$log" | tail -n 1 || true)
      summary=$(grep -E '^(summary |chain [0-9]+: |scan outputs: |reset pulses: )' "$log" | head -n 13 || true)
      echo "$corner $name: $seconds s, ${verdict:-no verdict}"
      echo "    SDF: $checks 'TIMINGCHECK not supported', $ports 'Could not find intermodpath' on port wires, $other other messages"
      [ -z "$summary" ] || sed 's/^/    /' <<< "$summary"
      grep -E '^(mismatch|pattern) ' "$log" | head -n 20 | sed 's/^/    /' || true
      if [ "$other" != 0 ]; then
        echo "$corner $name: the annotation was incomplete"
        corner_verdict=FAIL
      fi
      if ! grep -q '^annotation done$' "$log"; then
        echo "$corner $name: the annotation did not finish"
        corner_verdict=FAIL
      fi
      if [ "$verdict" != "SHIFT PASS" ] && [ "$verdict" != "PATTERN PASS" ]; then
        corner_verdict=FAIL
      fi
    done
    echo "TIMING $corner $corner_verdict"
    [ "$corner_verdict" = PASS ] || overall="TIMING FAIL"
  done
  echo "finished in $(( $(date +%s) - started )) s"
  echo "$overall"
} > "$report"
cat "$report"
echo "wrote $report"
[ "$overall" = "TIMING PASS" ]
