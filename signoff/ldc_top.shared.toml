# Settings of the top's sign-off that both speed grades share; each grade's
# configuration includes this file beside its locked limits.

# The partition's views; -D cam_views=DIR points at another build
[vars]
cam_views = "build/ldc_cam/views"

[files]
synth = "build/ldc_top/synth/ldc_top.v"
def = "build/ldc_top/final/ldc_top.def"
gds = "build/ldc_top/final/ldc_top.gds"

# The SRAMs simulate on the project's models, which fail a write that reads
# through (plan, Levels and units)
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

# AXI read port fields that the interface fixes
[[allow]]
what = "constant_output"
names = ["axi_arid[*]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize[*]", "axi_arburst[*]", "axi_arlock", "axi_arcache[*]", "axi_arprot[*]", "axi_arqos[*]"]
reason = "the interface issues every read with ID 0, 16-byte aligned, of 1 to 4 beats of 16 bytes, INCR, and fixed lock, cache, protection and QoS values"

[[allow]]
what = "unread_input"
names = ["axi_rid[*]", "axi_rlast", "axi_rdata[12]", "axi_rdata[13]", "axi_rdata[14]", "axi_rdata[15]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]", "axi_rdata[44]", "axi_rdata[45]", "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]", "axi_rdata[76]", "axi_rdata[77]", "axi_rdata[78]", "axi_rdata[79]", "axi_rdata[92]", "axi_rdata[93]", "axi_rdata[94]", "axi_rdata[95]", "axi_rdata[108]", "axi_rdata[109]", "axi_rdata[110]", "axi_rdata[111]", "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]"]
reason = "bursts return in order with ID 0 and known lengths, so ID and last are not needed; each 16-bit word of a beat carries a 12-bit pixel in its low bits"

# Clock-domain crossings between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_if.packet_read_gray", "u_cfg_if.packet_write_gray", "u_cfg_if.response_read_gray", "u_cfg_if.response_write_gray"]
reason = "Gray pointers of the packet and response FIFOs, which pass three flops into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_dec.irq"]
reason = "interrupt level of the core, seen on cfg_clk through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_if.packet_store"]
reason = "packet FIFO words, written only on a transfer (the store's gate stays shut in the configuration reset) and read on core_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_if.response_store"]
to = ["u_cfg_if.cfgo_data"]
reason = "response FIFO words, written only on a push (the store's gate stays shut in the core reset) and read on cfg_clk only behind the synchronized write pointer"

# Resets: each is asserted asynchronously and released through two flops in
# its own domain, and the other domain sees it through a plain synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_sync.u_core_sync.stage1", "u_rst_sync.u_core_sync.stage2", "u_cfg_if.u_core_view.stage1"]
modes = ["func"]
reason = "core reset, released through its synchronizer and seen on cfg_clk as core_in_reset"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rst_sync.u_cfg_sync.stage1", "u_rst_sync.u_cfg_sync.stage2", "u_cfg_if.u_cfg_view.stage1"]
modes = ["func"]
reason = "configuration reset, released through its synchronizer and seen on core_clk as cfg_in_reset"

# Scan ports carry no data in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

# The layout is built with the kit's own LEF
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Configuration path at the top's ports: crossing stores in a reset, cut mesh
# rows sent again, SIZE written for the next frame, mesh rows around a frame's
# last row. It counts for coverage and mutants, though not at a release.
[[extra_bench]]
top = "ldc_cfg_tb"
files = ["tb/ldc_cfg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=store_cfg_reset", "+test=store_core_reset", "+test=cut_twice", "+test=size_running", "+test=row_free_edge", "+test=next_row_behind"]
