include = "signoff/masan_rpe.limits.toml"
design = "build/eco/src/design.json"

# Release 1.2: metal-only fix of release 1.1's database on its spare cells.
# The design is the frozen RTL with eco/rtl.patch and eco/bench.patch
# applied (make eco-src).
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/masan_rpe/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/masan_rpe/eco/6_final.odb"
gds = "build/flow/results/asap7/masan_rpe/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every functional flop to SDFHx1 after the floorplan and stitches eight chains after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["mrst_n", "crst_n", "nrst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through masan_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["mrst_n", "crst_n", "nrst_n", "rrst_n"]
modes = ["shift"]
reason = "test_mode passes each raw reset pin past its synchronizer, so the tester drives the register resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpu_record_fifo.read_gray", "u_cpu_record_fifo.write_gray", "u_noc_record_fifo.read_gray", "u_noc_record_fifo.write_gray", "u_cpu_replay_fifo.read_gray", "u_cpu_replay_fifo.write_gray", "u_noc_replay_fifo.read_gray", "u_noc_replay_fifo.write_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing a push or pop, each bit into a two-flop masan_sync on the far clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpu_record_fifo.u_read_flush.state", "u_cpu_record_fifo.u_write_flush.state", "u_noc_record_fifo.u_read_flush.state", "u_noc_record_fifo.u_write_flush.state", "u_cpu_replay_fifo.u_read_flush.state", "u_cpu_replay_fifo.u_write_flush.state", "u_noc_replay_fifo.u_read_flush.state", "u_noc_replay_fifo.u_write_flush.state"]
reason = "the FIFO reset handshake steps RUN, BLOCK, CLEAR and DONE in Gray order, so one bit changes a step, each into a two-flop masan_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpu_assembler.ended", "u_cpu_assembler.lane_fault", "u_cpu_assembler.overflow", "u_cpu_link.running_q", "u_cpu_link.replaying_q", "u_cpu_scheduler.ecc_corrected", "u_cpu_scheduler.ecc_double", "u_cpu_scheduler.end_req", "u_cpu_scheduler.end_cause", "u_noc_assembler.ended", "u_noc_assembler.lane_fault", "u_noc_assembler.overflow", "u_noc_link.running_q", "u_noc_link.replaying_q", "u_noc_scheduler.ecc_corrected", "u_noc_scheduler.ecc_double", "u_noc_scheduler.end_req", "u_noc_scheduler.end_cause"]
reason = "domain status levels into mclk; ended, overflow, running, replaying and the end request hold until the next arm, lane fault and the ECC flags hold until their return through u_status_taken_sync, and masan_regs reads END_CAUSE two mclk cycles after END_REQ, when the cause bits have settled"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpu_link.echo", "u_cpu_link.snapshot_toggle", "u_cpu_link.taken_toggle", "u_noc_link.echo", "u_noc_link.snapshot_toggle", "u_noc_link.taken_toggle", "u_reg_port.cross_req", "u_reg_port.cross_ack"]
reason = "toggles and levels of the counter snapshot, arm echo and register-port four-phase handshakes, each into a two-flop masan_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.lane_fault_last", "u_regs.ecc_corrected_last", "u_regs.ecc_double_last"]
reason = "the registered status flags return to the cpu and noc domains as the second half of a four-phase handshake, each bit held until its domain flag falls, into a two-flop chain built from spare flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.domain_config"]
reason = "control levels into cclk and nclk, each into a two-flop masan_sync; the watermark, drop and replay-mode bits change only while no run is active; the arm, stop, kill and replay-end levels change in a run and are taken as levels, so in this release a domain can step over the one-cycle low of the arm level when an arm follows a run's end in the next mclk cycle (the RTL after release 1.2 holds such an arm until the domain has seen the disarm)"

[[crossing]]
scheme = "reset"
from = ["u_cpu_link.domain_up", "u_noc_link.domain_up", "u_cpu_link.mclk_up", "u_noc_link.mclk_up"]
reason = "levels that follow a domain's reset synchronizer and tell the other side that the domain is up, each into a reset-style two-flop chain"

[[crossing]]
scheme = "qualified"
from = ["u_cpu_link.snapshot", "u_noc_link.snapshot"]
to = ["u_cpu_link.events_m", "u_cpu_link.stalls_m", "u_noc_link.events_m", "u_noc_link.stalls_m"]
reason = "counter snapshots are held in the domain until the mclk side loads them on the synchronized snapshot toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_q", "u_reg_port.wdata_q", "u_reg_port.we_q"]
to = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_we"]
reason = "register-port request fields are held in rclk from reg_req until the acknowledge, and mclk loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held in mclk until the request falls, and rclk loads it on the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]"]
reason = "every burst is 256 bytes and starts on a 256-byte boundary, so the low eight address bits are 0"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_arlen", "axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst", "axi_wstrb"]
reason = "every burst is INCR, 16 beats of 16 bytes, with every write strobe set (interface note, AXI4 manager)"

[[allow]]
what = "constant_output"
names = ["axi_awid[2]", "axi_awid[3]", "axi_arid[2]", "axi_arid[3]"]
reason = "the ID is the domain number, 0 to 2, so its upper two bits are 0"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "bit 1 of a response marks SLVERR and DECERR; bit 0 alone (EXOKAY) is never asked for, since the manager issues no exclusive access; the registers that take bit 0 keep it in synthesis but drive nothing, and the flow removes them"

# FROZEN LAYOUT
# The start is release 1.1's routed database as make rebuilds it. The used
# spare flops gain a clock, so the tree's sinks change by them alone.
[frozen]
start = "build/flow/results/asap7/masan_rpe/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g42_flop_cclk_0", "spare_g32_flop_cclk_0", "spare_g35_flop_cclk_0", "spare_g45_flop_cclk_0", "spare_g44_flop_cclk_0", "spare_g34_flop_cclk_0", "spare_g02_flop_nclk_0", "spare_g12_flop_nclk_0", "spare_g05_flop_nclk_0", "spare_g15_flop_nclk_0", "spare_g14_flop_nclk_0", "spare_g04_flop_nclk_0"]
reason = "the used spare flops of the status handshake are clocked from the leaf nets of the flags that they serve"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch changes 91 nets: 34 new nets, 30 signal nets that gained or
# lost a pin, the 23 tie nets of the 14 spare groups that it draws from,
# and the 4 clock leaf nets that gained its flops. The router may move a
# neighbour's wiring, which would count as well.
[[goal]]
figure = "nets_rerouted"
max = 91
