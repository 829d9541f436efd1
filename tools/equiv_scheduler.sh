#!/bin/sh
# Register-by-register equivalence of two versions of the scheduler
#   tools/equiv_scheduler.sh OUT_DIR THREADS "LIBERTY FILES" REFERENCE_DIR CANDIDATE_DIR
# Each source folder holds dgr_scheduler.sv and dgr_clock_gate.sv. Each version is synthesized
# alone, and eqcheck pairs every register of one with the register of the same name in the other
# (registers: paired) in three jobs:
#   reference_to_candidate  the reference RTL (word cells) against the candidate's netlist
#   candidate_to_candidate  the candidate RTL against its own netlist
#   candidate_to_reference  the candidate RTL against the reference's netlist
# The first two carry equality from one RTL to the other through the candidate's netlist, and
# the third proves it the other way round. Exit 0 when every job proves equality, 1 when a job
# finds a difference (exit 1 of eqcheck), 2 for anything else: no answer, a refusal or a crash.
set -u

out_dir=$1
threads=$2
libs=$3
reference=$4
candidate=$5

# Work in the real folder with the inputs one level below, because the checker refuses links.
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work/passed"
mkdir -p "$work/in"

for version in reference candidate; do
  eval "src=\$$version"
  for file in dgr_scheduler.sv dgr_clock_gate.sv; do
    if [ ! -f "$src/$file" ]; then
      echo "equiv-scheduler: $src/$file is missing" >&2
      exit 2
    fi
  done
  echo "equiv-scheduler: synthesizing the $version scheduler from $src"
  if ! gatesyn tools/synth_scheduler.tcl "$work/$version" "$threads" "$libs" \
       "$src/dgr_scheduler.sv" "$src/dgr_clock_gate.sv" > "$work/synth_$version.log" 2>&1; then
    tail -20 "$work/synth_$version.log" >&2
    echo "equiv-scheduler: synthesis of the $version scheduler failed" >&2
    exit 2
  fi
  for file in net.v words.v; do
    if [ ! -s "$work/$version/$file" ]; then
      echo "equiv-scheduler: synthesis wrote no $version $file" >&2
      exit 2
    fi
    cp "$work/$version/$file" "$work/in/${version}_$file"
  done
  cp -r "$work/$version/stages" "$work/in/${version}_stages"
  grep 'FLOW-040' "$work/synth_$version.log" | sed "s/^/equiv-scheduler: $version: /"
done

liberty_list=$(echo $libs | sed -e "s/ /', '/g")

# JOB GOLDEN NETLIST: registers paired by name; the golden's logic in word cells
write_job() {
  cat > "$work/$1.yaml" <<JOB
input_paths: ['in/$2_words.v', 'in/$3_net.v']
verilog_design1_top: 'dgr_scheduler'
verilog_design2_top: 'dgr_scheduler'
liberty_files: ['$liberty_list']
registers: paired
golden_x: free
controls: plain
coarse_cells: words
clock: ['clk']
hints: ['in/$3_stages']
threads: $threads
budget_wall_s: 1800
report_json: '$1.json'
log_file: '$1.log'
JOB
}

# Only an exit code of 0 is a pass.
result=0
for job in reference_to_candidate candidate_to_candidate candidate_to_reference; do
  golden=${job%%_to_*}
  netlist=${job##*_to_}
  write_job "$job" "$golden" "$netlist"
  status=0
  (cd "$work" && eqcheck --config "$job.yaml" > "$job.out" 2>&1) || status=$?
  verdict=$(grep -o 'Verdict: .*' "$work/$job.out" | tail -1)
  if [ -z "$verdict" ]; then
    verdict="no verdict in $job.out"
  fi
  echo "equiv-scheduler: $job: exit $status, $verdict" | cut -c1-200
  if [ "$status" -eq 1 ] && [ -f "$work/$job.json" ]; then
    python3 -c 'import json, sys; print("equiv-scheduler: " + sys.argv[2] + ": " + json.load(open(sys.argv[1]))["why"])' \
      "$work/$job.json" "$job" | cut -c1-200
  fi
  if [ "$status" -eq 1 ] && [ "$result" -ne 2 ]; then
    result=1
  elif [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
    result=2
  fi
done

if [ "$result" -ne 0 ]; then
  echo "equiv-scheduler: FAIL, exit $result (see $work)" >&2
  exit "$result"
fi
touch "$work/passed"
echo "equiv-scheduler: PASS, every register paired and proved equal in all three jobs"
