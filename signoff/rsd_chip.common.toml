# PLATFORM
# The kit's views with the pad library added, which the layout places
# around the core.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# CORNERS
# The pad ring runs from its own 3.3 V Liberty beside the core's.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
# The kit's views are found by the macro's name. Its fast Liberty is
# characterized at -55 C, and is taken by role for the -40 C corner.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Bond pads in front of the pad cells, placed by the layout without a
# netlist instance.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# DESIGN RULES
[timing]
max_fanout = 8

# SHIFT MODE PORTS
# The tester drives and strobes the other ports against core_clk too.
[[timing.port]]
name = ["rx_valid", "rx_sog", "spi_mosi"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["tx_valid", "tx_sog", "tx_uncorrectable", "spi_miso", "irq"]
modes = ["shift"]
output_pct = [0, 40]

# BOARD
# The output pads drive the 8 pF board load, above their Liberty limit but
# within their delay tables.
[[timing.macro_pin]]
name = ["u_pad_tx_*/pad", "u_pad_irq*/pad", "u_pad_spi_miso*/pad"]
reason = "output pads drive the specified 8 pF board load, which their delay tables cover"

# CROSSINGS, SHIFT MODE
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in shift mode rst_n reaches every register directly, and the tester holds it high while it shifts"

# CROSSINGS, RESETS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "asynchronous assertion, released through one two-stage synchronizer per clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_cs_sync.stage*"]
reason = "spi_cs_n is seen high in the core before the frame logic is armed"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["spi_cs_n", "u_core.u_spi.armed*"]
reason = "frame reset of the SPI registers: asserted while spi_cs_n is high, released by its fall at least 25 ns before the first spi_sclk edge, bounded to 7.299 ns in the SDC"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_core_reset_sync.q*"]
to = ["u_core.u_spi.*"]
reason = "the SPI holding registers leave reset while the frame logic still holds spi_sclk's registers idle, so no spi_sclk edge acts on them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core.rx_pipe_run*"]
reason = "soft reset of the rx_clk domain: asserted at once through the reset pins of the rx_clk reset synchronizer, released through its two stages"

# CROSSINGS, RECEIVE PORT
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_core.u_rx.u_input_fifo.write_gray*"]
reason = "Gray-coded write pointer of the input FIFO; its read pointer goes back to nothing, since the receive port never stalls"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_core.u_rx.u_input_fifo.storage*"]
reason = "input FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_core.u_regs.control*"]
to = ["u_core.u_rx.u_enable_sync.stage*"]
reason = "CONTROL.ENABLE, a static level"

# CROSSINGS, TRANSMIT PORT
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_core.u_tx.u_output_fifo.write_gray*", "u_core.u_tx.u_output_fifo.read_gray*"]
reason = "Gray-coded output FIFO pointers"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_core.u_tx.u_output_fifo.storage*"]
reason = "output FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_core.u_tx.underrun_toggle*"]
reason = "underrun event as a toggle"

# CROSSINGS, REGISTER PORT
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_core.u_spi.write_toggle*", "u_core.u_spi.read_toggle*"]
reason = "write and read requests as toggles"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_core.u_spi.write_address*", "u_core.u_spi.write_data*", "u_core.u_spi.read_address*"]
reason = "held address and data, used only after the request toggle is synchronized"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_regs.reg_rd_word*"]
reason = "held read word, copied by the core after the 8th edge and stable for 400 ns before the shift register loads it at the 16th"

# SCAN
# The layout swaps the flops for scan flops and stitches the chains from
# rx_data[7:0] to the test muxes of tx_data[7:0].
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are added by the layout; both test inputs are low in functional mode"
