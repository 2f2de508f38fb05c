#!/usr/bin/env bash
# Cells per unit
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/count_cells
mkdir -p "$out"
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Map each module on its own, at the slow corner, keeping the hierarchy
cat > "$out/count.ys" <<YOSYS
read_liberty -lib $lib
read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_slang $files --top dace_dcf --keep-hierarchy
hierarchy -top dace_dcf
synth -top dace_dcf
dfflibmap -liberty $lib
abc -liberty $lib -D 8700
opt_clean
tee -o $out/stat.txt stat -liberty $lib
YOSYS
echo "count_cells: synthesizing into $out"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" "$out/count.ys" >/dev/null

# Sum the standard cells of each unit, macros apart
python3 - "$out/stat.txt" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
units = [("collar", "memory BIST collars"), (".u_fetch", "lane fetch and write-back"),
         (".u_accum", "lane accumulators"), (".u_stat", "lane test statistic"),
         (".u_class", "lane ratio and class"), (".u_lane", "lane control and pipeline"),
         ("u_inverter", "shared inverter"), ("u_regs", "registers (core side)"),
         ("u_apb", "APB interface"), ("u_mbist", "memory BIST controller"), ("", "top and reset synchronizers")]
totals = {label: [0, 0.0] for _, label in units}
macros = 0
blocks = re.split(r"\n=== ", text)[1:]
if not blocks:
    sys.exit("count_cells: no module statistics found")
for block in blocks:
    name = block.split(" ===", 1)[0].strip()
    if name == "design hierarchy":
        continue
    path = name.split("$", 1)[1] if "$" in name else name
    match = re.search(r"^\s+(\d+)\s+(\S+)\s+cells$", block, re.M)
    if match is None and "submodules" not in block:
        sys.exit(f"count_cells: no cell count for {name}")
    if match is None:
        continue
    cells = int(match.group(1))
    area = float(match.group(2)) if match.group(2) != "-" else 0.0
    for line in re.findall(r"^\s+(\d+)\s+(\S+)\s+(RM_IHPSG13\S+)$", block, re.M):
        macros += int(line[0])
        cells -= int(line[0])
        area -= float(line[1]) if line[1] != "-" else 0.0
    label = next(label for key, label in units if key in path)
    totals[label][0] += cells
    totals[label][1] += area
print(f"{'unit':32s} {'cells':>8s} {'area um2':>10s}")
for _, label in units:
    print(f"{label:32s} {totals[label][0]:8d} {totals[label][1]:10.0f}")
print(f"{'all standard cells':32s} {sum(t[0] for t in totals.values()):8d} {sum(t[1] for t in totals.values()):10.0f}")
print(f"{'macros':32s} {macros:8d}")
PY
