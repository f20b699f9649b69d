#!/bin/bash
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 LEVEL NETLIST STAGES_DIR WORK_DIR RTL_FILES.." >&2
  exit 2
fi

level=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
root=$(pwd)
shift 4
sources=()
for file in "$@"; do
  sources+=("$root/$file")
done
threads=${THREADS:-4}
platform=$(realpath "$FLOW_HOME/platforms/asap7")

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in/lib"
cd "$work"

# LIBRARIES
# Every threshold flavour, since repair may use any of them.
libs=()
for flavour in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz | head -1)
    gunzip -c "$file" > "in/lib/$(basename "$file" .gz)"
    libs+=("in/lib/$(basename "$file" .gz)")
  done
  cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib" in/lib/
  libs+=("in/lib/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
if [ "$level" = tsf_top ]; then
  memories="fakeram7_64x256 fakeram_256x64"
  boxes=(--blackbox tsf_slice)
  reset_cycles=16
else
  memories="fakeram7_64x256 fakeregfile_128x64"
  boxes=()
  reset_cycles=4
fi
for memory in $memories; do
  cp "$platform/lib/NLDM/$memory.lib" in/lib/
  libs+=("in/lib/$memory.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# REFERENCE
# The RTL ties scan_out low and the flow drives it from the chains, so the
# port leaves both designs and scan_en is held at 0.
gatesyn ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings in/findings.txt -o in/ref.v "${sources[@]}" > reference.log 2>&1 \
  || { tail -20 reference.log; exit 1; }

# NETLIST
python3 - "$netlist" in/net.v <<'END'
import re
import sys

text = open(sys.argv[1]).read()

def drop_port(match):
    ports = [port.strip() for port in match.group(2).split(",")]
    if "scan_out" not in ports:
        return match.group(0)
    return match.group(1) + " ,\n    ".join(port for port in ports if port != "scan_out") + " );"

text = re.sub(r"(^module\s+\S+\s*\()([^;]*?)\);", drop_port, text, flags=re.M)
text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", text, flags=re.M)
open(sys.argv[2], "w").write(text)
END
cp -r "$stages" in/stages

# JOB
# The RTL reads a few arrays past their end, where it gives x, so an x of
# the reference may take any value. Registers without a reset may hold any
# value the reset leaves them.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "unset_registers: chosen_after_reset"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "reset: {rst_n: 0, ring_rst_n: 0}"
  echo "reset_cycles: $reset_cycles"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 1200"
  echo "report_json: report.json"
  echo "log_file: check.log"
} > job.yaml

eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
  echo "equivalence of $level: exit $status ($(realpath -s "$netlist"))"
fi
exit $status
