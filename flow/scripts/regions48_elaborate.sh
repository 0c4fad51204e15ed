#!/usr/bin/env bash
# Elaborates the whole design at REGIONS = 48 and counts its SRAMs (design review R6).
# The SRAMs are black boxes with the bench models' ports, and the clock gate cell gets a
# behavioural model, so that only the project's RTL is read.
set -eu
cd "$(dirname "$0")/../.."
out=build/check/regions48
mkdir -p "$out"
for size in 256x128 256x64; do
  python3 - "$size" "$out" <<'PY'
import re, sys
size, out = sys.argv[1], sys.argv[2]
text = open(f"tb/fakeram_{size}.sv").read()
ports = re.search(r"module\s+fakeram_%s\s*\((.*?)\);" % size, text, re.S).group(1)
open(f"{out}/fakeram_{size}.sv", "w").write(f"(* blackbox *)\nmodule fakeram_{size} ({ports});\nendmodule\n")
PY
done
cat > "$out/icg.sv" <<'SV'
module ICGx1_ASAP7_75t_R (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
SV
regions=${1:-48}
cat > "$out/elaborate.ys" <<YS
read_slang -G REGIONS=$regions --top aff_top $(ls rtl/common/*.sv rtl/quad/*.sv rtl/top/*.sv | tr '\n' ' ') $out/icg.sv $out/fakeram_256x128.sv $out/fakeram_256x64.sv
hierarchy -top aff_top
proc
opt_clean
stat
YS
yosys -q -l "$out/elaborate_$regions.log" "$out/elaborate.ys" > /dev/null
sed -n '/=== aff_top ===/,$p' "$out/elaborate_$regions.log" | grep -E 'cells$|fakeram'
