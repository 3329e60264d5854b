# Memories, crossings and scan of tnr, common to both revisions and the fast grade

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_request_q"]
reason = "The register request is a level held until the acknowledge, taken into clk by a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q"]
reason = "The acknowledge is a level held until the request falls, taken into cfg_clk by a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_write_q", "u_regs.cfg_address_q", "u_regs.cfg_write_data_q"]
reason = "Write flag, address and write data are loaded only while the handshake is idle and are read in clk only behind the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_q"]
reason = "Read data is loaded only while the acknowledge is low and is read in cfg_clk only behind the synchronized acknowledge."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through the two-stage reset synchronizer of each clock that it resets. In revision C rst_n also reaches the D input of the cfg_clk synchronizer's first stage, which asserts and releases that side through both stages."

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "In shift mode test_mode passes both resets around their synchronizers to the registers, so that the tester drives them directly."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are added by the flow after synthesis. The RTL ties scan_out low and leaves scan_in unread."

# Registers that the register comparison can't pair
[[retimed]]
registers = ["u_fill.queue_short_q", "u_fill.writer_rows_left_q"]
reason = "Synthesis rewrote the next state of these nine bits (the short-column flags of the fill's column queue and bit 3 of the writer's row count); the equivalence check in mode replace proves the whole netlist equal to the RTL, and the random runs judge what these registers feed."

# The sticky run on a testbench whose clamped vectors never meet a STATUS access
[[fault]]
patch = "tests/cases/sticky/never_meets.patch"
fails = "bench"
