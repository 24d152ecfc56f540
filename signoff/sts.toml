include = "signoff/sts.limits.toml"
design = "design.json"

[files]
synth = "build/sts/synth.v"
odb = "build/sts/final.odb"
gds = "build/sts/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement, and scan_out is tied low in the RTL"

[[allow]]
what = "constant_output"
names = ["rd_axi_araddr[0]", "rd_axi_araddr[1]", "rd_axi_araddr[2]", "rd_axi_araddr[3]", "rd_axi_araddr[4]",
         "wr_axi_awaddr[0]", "wr_axi_awaddr[1]", "wr_axi_awaddr[2]", "wr_axi_awaddr[3]", "wr_axi_awaddr[4]"]
reason = "every burst starts on a 32-byte beat, so the low address bits of the AXI4 address ports are zero"

[[allow]]
what = "constant_output"
names = ["rd_axi_arlen[7]", "wr_axi_awlen[4]", "wr_axi_awlen[5]", "wr_axi_awlen[6]", "wr_axi_awlen[7]"]
reason = "bursts are at most 12 beats on the read port and 1 or 16 on the write port, so the high AXI4 length bits are zero"

[[allow]]
what = "constant_output"
names = ["desc_out_data[6]", "desc_out_data[7]", "desc_out_data[15]"]
reason = "the tile-done fields are bytes, while a frame has at most 63 tile columns and 74 stripes"

[[allow]]
what = "unread_input"
names = ["desc_in_data[34]", "desc_in_data[35]", "desc_in_data[36]", "desc_in_data[37]", "desc_in_data[38]",
         "desc_in_data[39]", "desc_in_data[40]", "desc_in_data[41]", "desc_in_data[42]", "desc_in_data[43]",
         "desc_in_data[44]", "desc_in_data[45]", "desc_in_data[46]", "desc_in_data[47]", "desc_in_data[48]",
         "desc_in_data[49]", "desc_in_data[50]", "desc_in_data[51]", "desc_in_data[52]", "desc_in_data[53]",
         "desc_in_data[54]", "desc_in_data[55]", "desc_in_data[56]", "desc_in_data[57]", "desc_in_data[58]",
         "desc_in_data[59]", "desc_in_data[60]", "desc_in_data[61]", "desc_in_data[62]", "desc_in_data[63]"]
reason = "bits 63 to 34 of a line-done descriptor are reserved and ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_reset_sync.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous and enters the core clocks only through the clock unit's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_reset_sync.stage1"]
modes = ["func"]
reason = "ring_rst_n is asynchronous and enters ring_clk only through the ring node's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["access_req", "access_ack", "access_ready"]
reason = "the four-phase handshake between the ring node (ring_clk) and the registers (qtr_clk), each line through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["access_address", "access_write", "access_write_data"]
reason = "the request is held by the ring node while access_req is high and sampled only after the registers see access_req through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["access_read_data", "access_error"]
reason = "the response is held by the registers while access_ack is high and sampled only after the ring node sees access_ack through its synchronizer"

# release 1.2: power at the workload and setup margin at the slow corner, hold at both ends
[[goal]]
figure = "power_mw"
max = 58.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.070

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[fault]]
patch = "tests/cases/divider_phase_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/tile_switch_nine_cycles.patch"
fails = "bench:run/test=split4k,seed=9"

[[fault]]
patch = "tests/cases/line_errors_access_cycle_lost.patch"
fails = "bench:run/test=lines,seed=12"

[[fault]]
patch = "tests/cases/revision_bit_wrong_tie.patch"
fails = "bench"

[[rebuilt]]
committed = "views/sts.lef"
built = "build/sts/views/sts.lef"

[[rebuilt]]
committed = "views/sts_*.lib"
built = "build/sts/views/sts_*.lib"

[[rebuilt]]
committed = "views/sts_*.sdc"
built = "build/sts/views/sts_*.sdc"
