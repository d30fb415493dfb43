include = "signoff/masan_rpe.limits.toml"
design = "design.json"

# Flow variant to judge. base comes from make final, and another variant
# reruns stages on the same synthesis (-D variant=NAME).
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/masan_rpe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/masan_rpe/$variant/6_final.odb"
gds = "build/flow/results/asap7/masan_rpe/$variant/6_final.gds"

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
from = ["u_regs.lane_fault_last", "u_regs.ecc_corrected_last", "u_regs.ecc_double_last"]
reason = "the registered status flags return to the cpu and noc domains as the second half of a four-phase handshake, each bit held until its domain flag falls, into a two-flop masan_sync without reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpu_link.echo", "u_cpu_link.snapshot_toggle", "u_cpu_link.taken_toggle", "u_noc_link.echo", "u_noc_link.snapshot_toggle", "u_noc_link.taken_toggle", "u_reg_port.cross_req", "u_reg_port.cross_ack"]
reason = "toggles and levels of the counter snapshot, arm echo and register-port four-phase handshakes, each into a two-flop masan_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.domain_config"]
reason = "control levels into cclk and nclk, each into a two-flop masan_sync (u_config_sync, and u_count_sync without reset for the arm and replay-mode bits that restart the counts); after a disarm the arm levels stay low until the domain echo is low again and 11 mclk cycles have passed, so no domain steps over a disarm; stop, kill and replay end are qualified by the domain arm level, rise at most once a run and fall with the arm; the watermark, drop and replay-mode bits change only while no run is active; the domain reads the watermark and drop only once its record has started, and replay mode changes only with an arm, which restarts the counts it selects"

[[crossing]]
scheme = "reset"
from = ["u_cpu_link.domain_up", "u_noc_link.domain_up", "u_cpu_link.mclk_up", "u_noc_link.mclk_up"]
reason = "levels that follow a domain's reset synchronizer and tell the other side that the domain is up, each into a two-flop chain; the mclk_up chains have no reset, so that a reset of the domain alone keeps its counts"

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
