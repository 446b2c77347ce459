#!/usr/bin/env bash
# Lock-step comparison with release 1.2 under resets cut into live gated groups; FAULT=name plants a fault
set -euo pipefail
cd "$(dirname "$0")/../.."

threads=${THREADS:-4}
cycles=${CYCLES:-2000000}
seeds=${SEEDS:-"11 12 13 14"}
fault=${FAULT:-}
release=${RELEASE:-6b42d66}
out=build/reset_sweep${fault:+/fault_$fault}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$out"
mkdir -p "$out"
python3 tests/lockstep/old_rtl.py --tag "$release" --out "$out/release"

plant() {
  python3 -c '
import pathlib, sys
path, old, new = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"{path}: the text to change is not there exactly once")
path.write_text(text.replace(old, new))
' "$@"
}

rtl=rtl
if [ -n "$fault" ]; then
  cp -r rtl "$out/rtl"
  rtl=$out/rtl
  case $fault in
    # The top's engines lose their reset term and take a synchronous reset on the BIST pins,
    # so a core reset during a run leaves the SRAMs on their BIST ports.
    mbist_sync_reset)
      plant "$rtl/top/ftr_mbist_ctrl.sv" '.enable     (active || !rst_n),' '.enable     (active),'
      plant "$rtl/common/ftr_mbist.sv" $'logic expect_one;\n\n  always_ff @(posedge clk or negedge rst_n) begin' \
        $'logic expect_one;\n\n  always_ff @(posedge clk) begin' ;;
    # The frame counter's gate loses its reset term and the counter takes a synchronous reset.
    frame_count_sync)
      plant "$rtl/top/ftr_reg_core.sv" '.enable     (frame_end || !rst_n),' '.enable     (frame_end),'
      plant "$rtl/top/ftr_reg_core.sv" 'always_ff @(posedge count_clk or negedge rst_n)' 'always_ff @(posedge count_clk)' ;;
    *)
      echo "unknown fault $fault (mbist_sync_reset, frame_count_sync)"
      exit 2 ;;
  esac
  echo "fault $fault planted in $rtl"
fi

new_files=("$rtl/common/ftr_pkg.sv" "$rtl/part/ftr_part_pkg.sv")
for file in "$rtl"/common/*.sv "$rtl"/part/*.sv "$rtl"/top/*.sv; do
  case $file in *_pkg.sv) ;; *) new_files+=("$file") ;; esac
done
mapfile -t old_files < "$out/release/files.txt"

verilator --binary --timing --timescale 1ns/1ps -j "$threads" -O2 --assert \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign fast \
  --Mdir "$out/obj" --top-module reset_sweep_tb -o reset_sweep \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/lockstep/clock_gate_model.sv "${new_files[@]}" "${old_files[@]}" tests/lockstep/lockstep_tb.sv \
  tests/lockstep/reset_sweep_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; exit 1; }

# Odd seeds start unreset flops at 0 and compare every output; even seeds start them at random
# and compare phase_data only while it is valid, as the lock-step test does
status=0
for seed in $seeds; do
  if [ $((seed % 2)) = 1 ]; then
    start=(+verilator+rand+reset+0)
  else
    start=(+verilator+rand+reset+2 +qualified)
  fi
  log=$out/seed_$seed.log
  if "$out/obj/reset_sweep" +verilator+seed+"$seed" "${start[@]}" +cycles="$cycles" > "$log" 2>&1 \
     && grep -q '^LOCKSTEP PASS' "$log"; then
    echo "reset sweep seed $seed: PASS"
  else
    echo "reset sweep seed $seed: FAIL"
    status=1
  fi
  grep -E '^(clk cycles|phase words|resets alone|MBIST starts|swept|top output)' "$log" | sed 's/^/    /' || true
  grep -E '^(MISMATCH|PARTITION|  new|  release|%Error)' "$log" | sed -n '1,12s/^/    /p' || true
done
exit $status
