#!/bin/bash
cd "$(dirname "$0")/../../.."
cases=tests/cases/check_targets
lefs="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $cases/sector_block.lef"
passed=0
failed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local output
  output=$(python3 scripts/check_targets.py "$@" 2>&1)
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" <<<"$output"; then
    echo "$name: fails as expected"
    passed=$((passed + 1))
  else
    echo "$name: expected a failure with '$pattern', exit $status"
    echo "$output" | tail -n 20
    failed=$((failed + 1))
  fi
}

expect_failure rotated_sector "^FAIL orientation sector: N N FS N" \
  --config $cases/pampero.mk --def $cases/rotated_sector.def --lef $lefs --no-scan
expect_failure topmetal2_config "^FAIL routing layers: MAX_ROUTING_LAYER is TopMetal2" \
  --config $cases/pampero_topmetal2.mk --def $cases/clean_outline.def --lef $lefs --no-scan
expect_failure result_pin_west "^FAIL pin sides: .*res_valid\[0\] on west, wanted south" \
  --config $cases/pampero.mk --def $cases/result_pin_west.def --lef $lefs --no-scan
expect_failure scan_not_checked "^FAIL scan chains were not checked" \
  --config $cases/pampero.mk --def $cases/clean_outline.def --lef $lefs
expect_failure chain_on_synchroniser "^FAIL scan chain scan_in\[35\]: 2 flops.*a synchroniser's first stage" \
  --config $cases/pampero.mk --def $cases/chain_on_synchroniser.def \
  --lef $lefs $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
expect_failure crowded_band "^FAIL utilization top band: 66.7%" \
  --config $cases/pampero.mk --def $cases/crowded_band.def \
  --lef $lefs $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --no-scan
expect_failure missing_def "^FAIL cannot read" \
  --config $cases/pampero.mk --def $cases/missing.def --lef $lefs
expect_failure missing_lef "^FAIL no LEF for masters RM_IHPSG13_1P_512x16_c2_bm_bist, sector" \
  --config $cases/pampero.mk --def $cases/clean_outline.def --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
expect_failure missing_odb "^FAIL cannot read" \
  --config $cases/pampero.mk --odb $cases/missing.odb

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
