# ============================================================================
# oahu_sfd.toml : sign-off configuration of oahu_sfd
# ============================================================================

include = "signoff/oahu_sfd.limits.toml"
design  = "design.json"

# The block is flat at about 120,000 instances, so every tool gets four
# times its default time.
patience = 4

[files]
synth = "build/flow/main/results/sky130hd/oahu_sfd/base/1_2_yosys.v"
odb   = "build/flow/main/results/sky130hd/oahu_sfd/eco/6_final.odb"
gds   = "build/flow/main/results/sky130hd/oahu_sfd/eco/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/oahu_sfd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oahu_sfd.shift.sdc"]

# ============================================================================
# Ports without a budget in the specification
# ============================================================================

# The sample reset comes from the front end with the sample stream.
[[timing.port]]
name     = ["rst_sample_n"]
modes    = ["func"]
input_ns = [0.0, 4.2]

# Scan ports keep their shift budget in functional mode, where they are idle.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func"]
output_pct = [0.0, 40.0]

# The SRAM read registers take their clock about 1.5 ns ahead of the other
# flops, from gate clones of their own, for the SRAM read path. They lie on a
# port path only in shift mode, through scan_en.
[[timing.offset]]
name   = ["u_accumulator.bank_pins*", "u_delay.y_delayed*"]
reason = "SRAM read registers clocked ahead on their own gate clones for the read path; on a port path only through scan_en in shift mode"

# ============================================================================
# SRAM
# ============================================================================

# Run-time copies: the LEF carries antenna gate area on its inputs and the
# Liberty has no 0.04 ns slew limit. Only a typical view exists.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib   = { typical = "build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, its table's last index, which no cell meets; they are held to the design limit of 0.5 ns"

# ============================================================================
# Crossings
# ============================================================================

# Handshake requests and acknowledges, and single-bit levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_copy_busy*", "u_regs.cir_request*", "u_regs.return_acknowledge*", "u_regs.host_hold_level*"]
reason = "configuration copy and CIR read requests, status return acknowledge and HOST_HOLD, hclk to clk_sample through sfd_sync in u_bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.copy_acknowledge*", "u_bridge.cir_acknowledge*", "u_bridge.return_request*", "u_bridge.frame_active_level*"]
reason = "configuration copy and CIR read acknowledges, status return request and FRAME_ACTIVE, clk_sample to hclk through sfd_sync in u_regs"

# Resets seen by the other domain
# Each reset pin is timed as a synchronous input of its own domain and
# registered there; the registered copy alone crosses. Shift mode leaves
# scan_en free, so the crossing search takes it as 0 there and meets the same
# paths.
[[crossing]]
scheme = "reset"
from   = ["hresetn_registered", "rst_sample_registered_n"]
modes  = ["func", "shift"]
reason = "each domain sees the other's registered reset level through its own sfd_sync (u_bridge.u_host_reset_sync, u_regs.u_sample_reset_sync)"

# Bundles held stable while their request or acknowledge is synchronized
[[crossing]]
scheme = "qualified"
from   = ["u_regs.copy_*"]
reason = "configuration bundle, loaded into its own hclk registers when a copy starts and held while the copy request is high, captured after u_copy_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.write_address*"]
reason = "CIR read tap, held in the AHB address register during the read and captured after u_cir_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.cir_read_data*"]
reason = "CIR read data, held with the acknowledge and taken after u_cir_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.send_*", "u_bridge.return_record*"]
reason = "status return bundle, held while the return request is high and taken after u_return_request_sync"

# Scan enable reaches the flops of both clocks and is timed in shift mode
# against each flop's own clock; its delay against the other clock is a false
# path there.
[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["shift"]
reason = "scan enable changes only between shift and capture, with the scan clocks stopped, and each flop's SCE pin is timed against that flop's own clock"

# ============================================================================
# Unread inputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["fe_sample"]
reason = "at SAMPLE_BITS = 1 the requantizer keeps the top bit of each 4-bit rail (bits 3 and 7 of each lane); the port stays 48 bits wide for the front end"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "registers are word-addressed and accept any transfer size, and a transfer is taken on htrans[1] alone, so NONSEQ and SEQ are alike"

# ============================================================================
# Inserted logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement and scan_out is tied low in the RTL"
