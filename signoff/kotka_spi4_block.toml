# Macros, modes and schemes of kotka_spi4, shared by both releases

# The layout reads a run-time copy of the SRAM LEF with antenna gate areas on
# its inputs, since the kit's LEF has none.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kotka_spi4/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAM model gives its read data 3 ns after the falling edge and unknown
# data 1 ns after the rising edge, as the macro does, and those delays are its
# function.
[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "its read and hold delays are the macro's timing, which the buffers rely on"

# The SRAMs' address and mask pins ask 0.04 ns, which no cell meets; the
# design-wide 0.75 ns limit of the constraints holds them.
[[timing.macro_pin]]
name = ["u_rx_buffer.u_bank*.u_macro/addr0*", "u_rx_buffer.u_bank*.u_macro/addr1*",
        "u_rx_buffer.u_bank*.u_macro/wmask0*", "u_tx_buffer.u_bank*.u_macro/addr0*",
        "u_tx_buffer.u_bank*.u_macro/addr1*", "u_tx_buffer.u_bank*.u_macro/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns limit on address and mask pins is below any cell's output slew"

# Scan chains are stitched in the layout, and scan_out is tied low in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Resets assert without a clock and are released through sync_2ff in each
# domain. In shift mode the reset muxes pass the pins straight through.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-stage synchronizer in each domain"

# The register ring's handshake between clk_ring and clk_half
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.request", "u_reg_ring.acknowledge_half", "u_reg_ring.half_alive"]
reason = "request and acknowledge levels of the ring handshake and the half domain's out-of-reset flag, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.handed_write", "u_reg_ring.handed_address", "u_reg_ring.handed_data"]
reason = "copied by the ring domain as it raises the request and held, through a ring reset too, until it raises the next, which waits for the acknowledge to fall and comes at least ten clk_ring cycles after a ring reset; taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.read_data_half"]
reason = "written before the acknowledge rises and held until the request falls, and taken only on the synchronized acknowledge"

# Synthesis names each bit of the transmit buffer's per-channel count arrays
# with two indices where the RTL reader gives one, so those registers find no
# partner and everything they feed reads as different. The equivalence checker
# proves the placed netlist equal to the RTL (make equivalence).
[[retimed]]
registers = ["u_tx_buffer.*"]
reason = "bits of the unpacked per-channel count arrays are named apart by synthesis and the RTL reader; proved equal by the equivalence checker"
