#!/usr/bin/env bash
# Lock-step comparison of rtl/ with release 1.2's RTL; FAULT=name runs a copy with a planted fault
set -euo pipefail
cd "$(dirname "$0")/../.."

threads=${THREADS:-4}
cycles=${CYCLES:-600000}
seeds=${SEEDS:-"1 2"}
fault=${FAULT:-}
release=${RELEASE:-6b42d66}
out=build/lockstep${fault:+/fault_$fault}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$out"
mkdir -p "$out"
python3 tests/lockstep/old_rtl.py --tag "$release" --out "$out/release"

# The new design, or a copy of it with the fault planted
rtl=rtl
if [ -n "$fault" ]; then
  cp -r rtl "$out/rtl"
  rtl=$out/rtl
  case $fault in
    xbar_gate_off)
      file=$rtl/top/ftr_xbar.sv
      from='.enable     (take[d]),'
      to='.enable     (1'"'"'b0),' ;;
    edge_line)
      file=$rtl/part/ftr_part_stream_address.sv
      from='edge_step || (|edge_valid[EDGE_DELAY-2:0]) || !rst_n'
      to='edge_step || !rst_n' ;;
    mask_pins)
      file=$rtl/top/ftr_mask_store.sv
      from='port_rd || port_wr || load_ready || edge_rd'
      to='port_rd || port_wr || edge_rd' ;;
    p0_line)
      file=$rtl/part/ftr_part_datapath.sv
      from='command_d3.take_p0 || (|p0_live) || !rst_n'
      to='command_d3.take_p0 || !rst_n' ;;
    *)
      echo "unknown fault $fault (xbar_gate_off, edge_line, mask_pins, p0_line)"
      exit 2 ;;
  esac
  if ! grep -qF -- "$from" "$file"; then
    echo "fault $fault: the line to change is not in $file"
    exit 2
  fi
  python3 - "$file" "$from" "$to" <<'EOF'
import pathlib, sys
path = pathlib.Path(sys.argv[1])
path.write_text(path.read_text().replace(sys.argv[2], sys.argv[3]))
EOF
  echo "fault $fault planted in $file"
fi

new_files=("$rtl/common/ftr_pkg.sv" "$rtl/part/ftr_part_pkg.sv")
for file in "$rtl"/common/*.sv "$rtl"/part/*.sv "$rtl"/top/*.sv; do
  case $file in *_pkg.sv) ;; *) new_files+=("$file") ;; esac
done
mapfile -t old_files < "$out/release/files.txt"

verilator --binary --timing --timescale 1ns/1ps -j "$threads" -O2 --assert \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign fast \
  --Mdir "$out/obj" --top-module lockstep_tb -o lockstep \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/lockstep/clock_gate_model.sv "${new_files[@]}" "${old_files[@]}" tests/lockstep/lockstep_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; exit 1; }

# Seed 1 starts every unreset flop at 0 in both designs and compares every output; the other
# seeds start them at random and compare phase_data only while it is valid.
status=0
for seed in $seeds; do
  if [ "$seed" = 1 ]; then
    start=(+verilator+rand+reset+0)
  else
    start=(+verilator+rand+reset+2 +qualified)
  fi
  log=$out/seed_$seed.log
  if "$out/obj/lockstep" +verilator+seed+"$seed" "${start[@]}" +cycles="$cycles" > "$log" 2>&1 \
     && grep -q '^LOCKSTEP PASS' "$log"; then
    echo "lockstep seed $seed: PASS"
  else
    echo "lockstep seed $seed: FAIL"
    status=1
  fi
  grep -E '^(clk cycles|phase words|register reads|resets alone|MBIST starts|weight entries|top output)' "$log" | sed 's/^/    /' || true
  grep -E '^(MISMATCH|PARTITION|  new|  release|%Error)' "$log" | sed -n '1,12s/^/    /p' || true
done
exit $status
