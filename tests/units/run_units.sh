#!/bin/bash
# Build and run every numeric unit testbench with Verilator
set -u

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/units}
mkdir -p "$build"

numeric_rtl="rtl/leading_zero_count.sv rtl/carry_save_tree.sv rtl/fp8_product_tree.sv rtl/fixed_to_fp32.sv
  rtl/fp32_add.sv rtl/fp_mul.sv rtl/fp8_to_fp32.sv rtl/bf16_round.sv rtl/fp32_greater.sv rtl/exp_unit.sv
  rtl/recip_unit.sv rtl/sigmoid_rom.sv"

passed=0
failed=0

# build one testbench and run it against its vectors
run_unit() {
  local name=$1
  local bench=$2
  shift 2
  echo "== $name"
  if ! verilator --binary -j 2 --top-module "${bench}_tb" -Irtl -Wno-fatal -Wno-lint "$@" \
      $numeric_rtl "tests/units/${bench}_tb.sv" --Mdir "$build/$name" > "$build/$name.build.log" 2>&1; then
    echo "$name: build failed, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$build/$name/V${bench}_tb" > "$build/$name.log" 2>&1
  grep -v '^- ' "$build/$name.log"
  if grep -q ": PASS$" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

run_unit fp8_product_tree_8 fp8_product_tree -GTERMS=8
run_unit fp8_product_tree_4 fp8_product_tree -GTERMS=4
run_unit fixed_to_fp32 fixed_to_fp32
run_unit fp32_add fp32_add
run_unit fp_mul_24_24 fp_mul -GB_BITS=24 -GOUT_BITS=24
run_unit fp_mul_8_24 fp_mul -GB_BITS=8 -GOUT_BITS=24
run_unit fp_mul_17_24 fp_mul -GB_BITS=17 -GOUT_BITS=24
run_unit fp_mul_4_24 fp_mul -GB_BITS=4 -GOUT_BITS=24
run_unit fp_mul_8_8 fp_mul -GB_BITS=8 -GOUT_BITS=8
run_unit fp8_to_fp32 fp8_to_fp32
run_unit bf16_round bf16_round
run_unit fp32_greater fp32_greater
run_unit exp_unit exp_unit
run_unit recip_unit recip_unit
run_unit sigmoid_rom sigmoid_rom

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
