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

[[crossing]]
scheme = "synchroniser"
from = ["busy_reg", "u_ahb_regs.commit_ack_q_reg", "u_ahb_regs.commit_request_q_reg", "u_ahb_regs.gen_status[*].ack_q_reg", "u_ahb_regs.gen_status[*].request_q_reg"]
reason = "the busy level and the four-phase commit and status handshakes, each bit through a two-stage bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snapshot_*"]
reason = "the snapshot settings stay unchanged while a commit is pending, and the pixel side loads them only after the commit request has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
modes = ["func"]
reason = "the pixel reset from the chip's reset controller, released through a reset_sync in each clock domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hresetn_pix.*"]
modes = ["func"]
reason = "the bus reset as seen by the pixel half of the crossings, released through a reset_sync on pix_clk"
