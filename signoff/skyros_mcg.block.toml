# Skyros-MCG sign-off configuration: the block's part, which both levels include
# Both levels judge the same build: one netlist, one final database and one layout.
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# SRAM macros with the project's own simulation models
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low"

# the chains' lockup latches, added by the stitching script where a chain passes from one clock to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shift data for half a cycle where a scan chain crosses between clk and pclk"

# the APB address's byte offset: registers are 32-bit words, so bits 1 and 0 select nothing
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word on a word address, so the byte offset in bits 1 and 0 is not decoded"

# generated views that are committed: each must equal the one that the flow builds
[[rebuilt]]
committed = "signoff/skyros_mcg.sources.toml"
built = "build/flow/power_sources.toml"

[[rebuilt]]
committed = "doc/scan_chains.txt"
built = "build/flow/scan_chains.txt"

# spare cells and base layers of the final database: a rebuild that would give other masks fails
[[rebuilt]]
committed = "doc/spare_inventory.txt"
built = "build/flow/spare_inventory.txt"

[[rebuilt]]
committed = "doc/base_layers.txt"
built = "build/flow/base_layers.txt"

# power window: the sustained part of the workload run, without reset, sweep or idle
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[extra_bench]]
top = "skyros_mcg_cases_tb"
files = ["tests/cases_tb.sv"]
plusargs = ["+case=all"]

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "rst_n and presetn assert asynchronously and reach only their domain's two-flop reset synchronizer, whose output resets the rest of the domain synchronously"

# resets in scan capture
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives each reset pin straight to the flops and changes it only between capture pulses"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.ir_shift", "u_tap.instruction", "u_tap.dr_shift", "u_tap.test_control", "u_tap.bist_request", "u_tap.jtag_tdo", "u_tap.done_sample", "u_tap.fail_sample", "u_tap.u_done_sync.*", "u_tap.u_active_sync.*"]
reason = "trst_n resets the TAP asynchronously as IEEE 1149.1 allows. The TAP leaves reset in Test-Logic-Reset and stays there while TMS is high, and there each of these registers holds its reset value (the BIST status sample too, which is frozen in Test-Logic-Reset), so the tck edge that first sees the release does not matter. The BIST status synchronizers are cleared by trst_n as well, so that no power-up value reads as a finished run; they sample levels that are asynchronous to tck anyway, and the sample registers behind them stay frozen until the TAP leaves Test-Logic-Reset"

# core reset state into pclk
[[crossing]]
scheme = "reset"
from = ["u_core_reset.second"]
reason = "the synchronized core reset reaches pclk only through the first stages of the APB slave's core-running and core-ready synchronizers"

# APB request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase handshake, each level held until the other side's synchronized answer"

# core ready into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_intake.core_ready_reg", "u_apb.core_started"]
reason = "levels synchronized into pclk. Each one's AND gate with the synchronized core reset cannot glitch, because the register is cleared by that reset and rises only on a later clk edge. The core-started level stays low from a core reset until the sweep ends, hundreds of clk cycles, so pclk sees every core reset"

# interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["u_account.irq_level"]
reason = "registered level interrupt, synchronized into pclk"

# BIST request and done
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_mbist.bist_done"]
reason = "levels that stay put for many cycles of the receiving clock, synchronized into clk and into tck"

# APB request word
[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_addr", "u_apb.hold_wdata"]
to = ["u_apb.apb_req_write", "u_apb.apb_req_addr", "u_apb.apb_req_wdata"]
reason = "the word is loaded in the pclk edge that raises the request and not reloaded until the handshake has closed, and clk takes it through a clock gate enabled by the synchronized request"

# APB response word
[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "the response is loaded in the clk edge that raises the acknowledge and held until the next request, and pclk takes it only when the synchronized acknowledge is seen. After a core reset the clk side takes no request until it has seen the request low, so a response that pclk may still take from a handshake cut short by the reset is never reloaded under it"

# BIST fail bits
[[crossing]]
scheme = "qualified"
from = ["u_config.u_cfg*.bist_fail", "u_intake.u_fifo_*.bist_fail", "u_meter.u_state*.bist_fail", "u_counters.u_count*.bist_fail"]
to = ["u_tap.fail_sample"]
reason = "the fail bits take their last value two clk cycles before bist_done rises and then hold, and tck samples them once as the synchronized done rises"
