include = "signoff/lens_deconv.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/lens_deconv/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/lens_deconv/base/6_final.odb"
gds = "build/flow/results/sky130hd/lens_deconv/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAMs' typical view limits these inputs to 0.04 ns, which no driver meets; the SDC's 1.0 ns data limit holds there instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"
