# Liberty files of each sign-off corner, for the scripts that time the routed block on sign-off's
# parasitics. The SRAMs have a typical view only; its run-time copies stand for the slow and fast corners.
tech=build/tech
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
sram_slow="$tech/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_slow.lib $tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib"
sram_fast="$tech/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_fast.lib $tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_fast.lib"
declare -A libs=(
    [ss_100C_1v60]="$kit/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_slow"
    [tt_025C_1v80]="$kit/sky130_fd_sc_hd__tt_025C_1v80.lib $sram_slow"
    [ff_n40C_1v95]="$kit/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_fast"
)
