include = "signoff/keatite_vcat.limits.toml"
design = "design.json"

# The decks and the extraction of a 4 x 4 mm die with 500,000 instances run
# well past the default time-outs.
patience = 3

# The kit's extra DRC rules run flat on one thread: on this die they were
# stopped unfinished after 2 h 45 min at 19 GB, and killed for memory in
# r41, r44 and r51. A release of over 10,000 cells leaves them out, and so
# does every run here.
[decks]
extra_rules = false

[files]
synth = "build/flow/synth/keatite_vcat.v"
odb = "build/flow/final/keatite_vcat.odb"
gds = "build/flow/final/keatite_vcat.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CORNERS
# The kit's three corners, each with the pad cells' Liberty of the same process corner.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PORTS THE LIMITS LEAVE OPEN
# INTN and SMISO see the same 10 pF board load as the system bus.
[[timing.port]]
name = ["INTN", "SMISO"]
load_ff = 10000

# Scan shift at 20 MHz. The tester changes the scan inputs 10 ns after the clock
# edge and strobes the scan outputs 45 ns after it, each within 2 ns of the clock
# (doc/io_budget.rst). It holds LSPE, LJ1, SCSN and SMOSI and masks SGRP, SVAL,
# SCLKO, SMISO and INTN during the shift, so these have no budget.
[[timing.port]]
name = "LD*"
modes = ["shift"]
input_ns = [8.0, 12.0]

[[timing.port]]
name = "SD*"
modes = ["shift"]
output_ns = [3.0, 7.0]
load_ff = 10000

[[timing.port]]
name = ["SGRP*", "SVAL", "SCLKO"]
modes = ["shift"]
load_ff = 10000

# SCAN
# Chains are stitched after placement. In test mode SD[n] shows the end of
# chain n through a mux that the flow adds in front of the pad.
[[inserted]]
hold = { TEST = 0, SCAN_EN = 0 }
ports = []
stage = "layout"
reason = "scan chains and the SD test muxes are added by the flow after placement"

# CLOCK DOMAIN CROSSINGS
# CLK, LCLK and SCK are asynchronous to each other. Each entry names one method
# of the crossing table and the release sequence in doc/plan.rst.

[[crossing]]
scheme = "synchroniser"
from = ["SCSN"]
to = ["u_core.u_reset_ctrl.u_scsn_sync.stage1"]
reason = "SPI chip select, asynchronous to CLK, through sync_bit before the release sequence reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_line_rx.u_fifo.overflow_toggle", "u_core.u_line_rx.u_fifo.rd_gray", "u_core.u_line_rx.u_fifo.wr_gray", "u_core.u_spi_slave.rd_toggle", "u_core.u_spi_slave.wr_toggle"]
reason = "line FIFO pointers in Gray code and the overflow toggle between LCLK and CLK; the SPI write and read request toggles from SCK into CLK; each through sync_bit"

[[crossing]]
scheme = "reset"
from = ["RSTN", "u_core.u_host_regs.line_reset"]
reason = "RSTN and the LINE_RESET register bit reach only reset_sync chains, asserted at once and released after two edges of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_line_rx.u_fifo.storage"]
to = ["u_core.u_line_rx.u_fifo.rd_data"]
reason = "line FIFO words, written in LCLK and read in CLK only at addresses behind the write pointer that crossed through the wr_gray synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.wdata", "u_core.u_spi_slave.addr"]
to = ["u_core.u_host_regs.host_wdata", "u_core.u_host_regs.host_addr"]
reason = "SPI address and write data, held stable in SCK from the request toggle to the next frame header, taken in CLK on the edge that the wr_toggle or rd_toggle synchroniser enables"

[[crossing]]
scheme = "other"
from = ["u_core.u_host_regs.spi_rdata"]
to = ["u_core.u_spi_slave.shift_out"]
reason = "register read data, written in CLK at least 700 ns before the SCK edge that loads it into the shift register and held until the frame ends; not checked by a synchroniser"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset_ctrl.seq_state[0]"]
reason = "reset of the SPI logic from the CLK release sequence: pulsed while RSTN holds SCK idle, and released only while SCSN, synchronised into CLK, is high, so that SCK does not toggle at the release"

[[crossing]]
scheme = "other"
from = ["LD"]
to = ["u_core.u_line_rx.ld_q"]
reason = "LD is synchronous to LCLK and timed by its input delays in func.sdc; its maximum delay and hold false path apply only to its paths into scan-data pins, which make it read as asynchronous here"

# OUTPUT PADS
# Each output pad drives the board's 10 pF (the system bus, SCLKO, INTN and SMISO).
# The pad's Liberty limit at its bond pin (max_capacitance 2.1 pF at slow) lies
# below any board load, while its delay and slew tables reach 15 pF.
[[timing.macro_pin]]
name = [
    "pad_INTN/pad", "pad_SCLKO/pad", "pad_SD_0/pad", "pad_SD_1/pad", "pad_SD_2/pad", "pad_SD_3/pad",
    "pad_SD_4/pad", "pad_SD_5/pad", "pad_SD_6/pad", "pad_SD_7/pad", "pad_SD_8/pad", "pad_SD_9/pad",
    "pad_SD_10/pad", "pad_SD_11/pad", "pad_SD_12/pad", "pad_SD_13/pad", "pad_SD_14/pad", "pad_SD_15/pad",
    "pad_SD_16/pad", "pad_SD_17/pad", "pad_SD_18/pad", "pad_SD_19/pad", "pad_SD_20/pad", "pad_SD_21/pad",
    "pad_SD_22/pad", "pad_SD_23/pad", "pad_SD_24/pad", "pad_SD_25/pad", "pad_SD_26/pad", "pad_SD_27/pad",
    "pad_SD_28/pad", "pad_SD_29/pad", "pad_SD_30/pad", "pad_SD_31/pad", "pad_SGRP_0/pad", "pad_SGRP_1/pad",
    "pad_SGRP_2/pad", "pad_SGRP_3/pad", "pad_SMISO/pad", "pad_SVAL/pad"]
reason = "bond pin of an output pad: it drives the board's 10 pF, which lies inside the pad's delay and slew tables (to 15 pF) but above its Liberty max_capacitance of 2.1 pF"

# SUPPLIES
# Feed points on the supply pads: for VDD and VSS the pad end of each pad strap
# that pdn.tcl draws from the pad's rail to the core ring, for IOVDD and IOVSS
# the bond pin of each pad supply cell. Coordinates in um, from the floorplan of
# flow/floorplan.tcl and flow/pdn.tcl.
[power]
sources.VDD = [["TopMetal2", 289.0, 2237.0], ["TopMetal2", 1535.0, 289.0], ["TopMetal2", 3495.0, 3873.0], ["TopMetal2", 3841.0, 1777.0]]
sources.VSS = [["TopMetal2", 309.0, 1444.0], ["TopMetal1", 2535.0, 309.0], ["TopMetal1", 595.0, 3853.0], ["TopMetal2", 3821.0, 2497.0]]
sources.IOVDD = [["TopMetal2", 141.5, 3082.0], ["TopMetal2", 3988.5, 1000.0], ["TopMetal2", 3988.5, 2602.0]]
sources.IOVSS = [["TopMetal2", 141.5, 642.0], ["TopMetal2", 3988.5, 1720.0], ["TopMetal2", 3988.5, 3322.0]]
