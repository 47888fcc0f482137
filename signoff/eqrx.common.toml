[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_afe_in", "scan_afe_out", "scan_reg_in", "scan_reg_out"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and stitched after global placement, on scan ports that the RTL declares with its outputs tied low"

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_fifo.write_gray", "u_afe_fifo.write_ptr[4]", "u_afe_fifo.read_gray"]
reason = "FIFO pointers in Gray code, one bit changing per pair; synthesis shares the write pointer's top Gray bit with the binary count's top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_fifo.overflow_toggle", "u_afe_fifo.overflow_seen", "u_reg_port.request_toggle", "u_reg_port.ack_toggle"]
reason = "toggles of a four-phase handshake, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.irq"]
reason = "interrupt level, held by sticky status bits until a register write clears them"

[[crossing]]
scheme = "qualified"
from = ["u_afe_fifo.g_entry[*].pair"]
to = ["u_afe_fifo.chip_data"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_hold.q"]
to = ["u_reg_port.u_request.q"]
reason = "register request held in clk_reg from its toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.u_rdata.q"]
to = ["u_reg_port.u_answer.q"]
reason = "read data held in clk_core from the acknowledge toggle until the next request"

# The FIFO words are cleared with the read side. The writer stays cleared
# until at least two clk_afe edges after the raw core release and gates
# every word's clock until then, so no word is clocked while this clear
# is released.
[[crossing]]
scheme = "other"
from = ["u_fifo_reset.stage"]
to = ["u_afe_fifo.g_entry[*].pair"]
reason = "core-side clear of the FIFO words, released while their gated clocks are held off"

# resets

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_afe_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-stage synchronizer in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_afe_n", "rst_reg_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every reset directly with the clocks stopped"
