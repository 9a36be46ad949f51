#!/bin/bash
# Taper, FFT and power testbenches

set -euo pipefail
cd "$(dirname "$0")/../.."

units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(taper fft power chain)
fi

# Take the seeds and the build folder from the environment
seeds=${SEEDS:-"1 2 3"}
build=${UNIT_BUILD:-build/unit/engine}

# Keep the model's linear algebra to one thread
export OMP_NUM_THREADS=1
export OPENBLAS_NUM_THREADS=1

command -v verilator >/dev/null || { echo "run_engine: verilator not found"; exit 1; }
command -v python3 >/dev/null || { echo "run_engine: python3 not found"; exit 1; }

failed=0
for unit in "${units[@]}"; do
  case $unit in
    taper)
      count=48
      sources=(rtl/mtse_taper.sv rtl/mtse_sram512.sv rtl/mtse_clock_gate.sv tests/unit/cells/sky130_fd_sc_hd__sdlclkp_4.v
               tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v)
      ;;
    fft)
      count=40
      sources=(rtl/mtse_fft.sv rtl/mtse_butterfly.sv rtl/mtse_twiddle.sv rtl/mtse_sram256.sv rtl/mtse_clock_gate.sv
               tests/unit/cells/sky130_fd_sc_hd__sdlclkp_4.v
               tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v)
      ;;
    power)
      count=52
      sources=(rtl/mtse_power.sv rtl/mtse_power_bin.sv)
      ;;
    chain)
      count=12
      sources=(rtl/mtse_taper.sv rtl/mtse_fft.sv rtl/mtse_butterfly.sv rtl/mtse_twiddle.sv
               rtl/mtse_power.sv rtl/mtse_power_bin.sv rtl/mtse_sram512.sv rtl/mtse_sram256.sv
               rtl/mtse_clock_gate.sv tests/unit/cells/sky130_fd_sc_hd__sdlclkp_4.v
               tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v)
      ;;
    *)
      echo "run_engine: unknown unit $unit (taper, fft, power or chain)"
      exit 1
      ;;
  esac

  # Build the bench
  echo "run_engine: building ${unit}_tb"
  mkdir -p "$build/$unit"
  verilator --binary --timing -j 2 -Wno-fatal --top-module "${unit}_tb" -Mdir "$build/$unit/obj" \
    "tests/unit/${unit}_tb.sv" "${sources[@]}" > "$build/$unit/build.log" 2>&1 \
    || { echo "run_engine: ${unit}_tb does not build, see $build/$unit/build.log"; exit 1; }

  # Run it on fresh vectors for every seed
  for seed in $seeds; do
    vectors="$build/$unit/seed$seed"
    python3 tests/unit/make_engine_vectors.py "$unit" "$vectors" --count "$count" --seed "$seed" \
      > "$build/$unit/vectors$seed.log"
    log="$build/$unit/run$seed.log"
    status=0
    timeout 600 "$build/$unit/obj/V${unit}_tb" "+vectors=$vectors" "+verilator+seed+$seed" > "$log" 2>&1 \
      || status=$?
    if [ $status -eq 0 ] && grep -q '^PASS:' "$log" && ! grep -q '^FAIL' "$log"; then
      figures=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
      echo "run_engine: ${unit}_tb seed $seed: $(grep '^PASS:' "$log")${figures:+, ${figures% }}"
    else
      echo "run_engine: ${unit}_tb seed $seed failed (exit $status), see $log"
      grep '^FAIL' "$log" | head -5 || true
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "run_engine: FAILED"
  exit 1
fi
echo "run_engine: all passed"
