#!/bin/sh
# Equivalence of a netlist with the RTL
#   tools/equiv.sh NETLIST STAGES OUT_DIR THREADS LANES "LIBERTY FILES" SOURCES..
set -eu

netlist=$1
stages=$2
out_dir=$3
threads=$4
lanes=$5
libs=$6
shift 6

# Work in the real folder with the inputs one level below, because the checker refuses links.
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/equiv.log" "$work/passed"
mkdir -p "$work/in"

# reference without the scan outputs
echo "equiv: writing the reference from $# sources"
lib_words=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
done
gatesyn ref --top dgr -G LANES="$lanes" $lib_words --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# Turn the netlist's scan outputs into a plain wire, since the chains are not compared.
echo "equiv: removing scan_out from a copy of $netlist"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("module dgr")
end = text.index(";", start)
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[start:end], count=1)
body = re.sub(r"\boutput(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?)scan_out\s*;", r"wire\1scan_out;", text[end:], count=1)
open(sys.argv[2], "w").write(text[:start] + header + body)
PYTHON
if grep -q 'output .*scan_out' "$work/in/net.v"; then
  echo "equiv: scan_out is still an output of the netlist copy" >&2
  exit 1
fi

# Name registers that sit in cells of other names
# EQUIV_REGISTERS lists lines 'INSTANCE REGISTER': a cell of the netlist, such as a spare flop,
# and the RTL register that it carries. The copy gives the cell the name that the register has in
# EQUIV_REGISTER_NETLIST, the synthesis of the same RTL, so that eqcheck pairs the two by name.
if [ -n "${EQUIV_REGISTERS:-}" ]; then
  python3 - "$EQUIV_REGISTERS" "${EQUIV_REGISTER_NETLIST:-}" "$work/in/net.v" <<'PYTHON'
import re
import sys

map_file, names_file, copy_file = sys.argv[1:]
if not names_file:
    sys.exit("equiv: EQUIV_REGISTERS needs EQUIV_REGISTER_NETLIST")
names = open(names_file).read()
text = open(copy_file).read()
pairs = [line.split() for line in open(map_file) if line.strip()]
if not pairs:
    sys.exit(f"equiv: {map_file} names no register")
for pair in pairs:
    if len(pair) != 2:
        sys.exit(f"equiv: {map_file}: unparsed line {' '.join(pair)}")
    instance, register = pair
    found = sorted(set(re.findall(r"\\" + re.escape(register) + r"\$\S*(?=\s)", names)))
    if len(found) != 1:
        sys.exit(f"equiv: {register} names {len(found)} registers in {names_file}")
    cell = re.compile(r"(?<=\s)" + re.escape(instance) + r"(?=\s*\()")
    text, count = cell.subn(lambda match: found[0] + " ", text)
    if count != 1:
        sys.exit(f"equiv: {instance} is {count} cells of the netlist")
    print(f"equiv: {instance} carries {found[0]}")
open(copy_file, "w").write(text)
PYTHON
fi
cp -r "$(realpath "$stages")" "$work/in/stages"

# job
liberty_list=$(echo $libs | sed -e "s/ /', '/g")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dgr'
verilog_design2_top: 'dgr'
liberty_files: ['$liberty_list']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Only an exit code of 0 is a pass.
echo "equiv: proving $netlist"
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL, exit $status (see $work/equiv.log)" >&2
  exit 1
fi
touch "$work/passed"
echo "equiv: PASS"
