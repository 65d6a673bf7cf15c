# ============================================================================
# dcache.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/dcache.limits.toml"
design  = "design.json"

# The routed top: the final database's DEF and the GDS merged from it with
# the banks' own GDS
[files]
synth = "build/dcache/synth.v"
def   = "build/dcache/6_final.def"
gds   = "build/dcache/dcache.gds"

# Release 2.2 changes release 2.0's final top in metal alone: the
# same cells in the same places, fill included, with the same pins,
# outline and ports.
[frozen]
start  = "build/base/src/build/dcache/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "release 2.2 is a metal-only revision of release 2.0, whose routed layouts flow/base.mk rebuilds from commit f72fccb"

# Bank partition, placed four times: the routed bank's views, or the placed
# bank's for the early checks (-D bank_views=build/dcache_bank)
[vars]
bank_views = "build/dcache_bank/final"
bank_gds   = "build/dcache_bank/6_final.gds"

[[macro]]
name = "dcache_bank"
lef  = "$bank_views/dcache_bank.lef"
gds  = "$bank_gds"
lib  = { slow = "$bank_views/dcache_bank_slow.lib", typical = "$bank_views/dcache_bank_typ.lib", fast = "$bank_views/dcache_bank_fast.lib" }

# The AHB reset is released in step with hclk by the system and is timed as
# an AHB input
[[timing.port]]
name     = ["hresetn"]
modes    = ["func", "mbist"]
input_ns = [0.0, 6.4]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dcache/dcache.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dcache/dcache.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "mbist"
sdc  = ["constraints/dcache/dcache.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

# Inputs that the function does not read
[[allow]]
what   = "unread_input"
names  = ["eng*_req_addr[0]", "eng*_req_addr[1]", "eng*_req_addr[2]"]
reason = "requests address a 64-bit word; the byte mask selects the bytes, so the byte offset is not read"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are handled alike, so only htrans[1] tells an active transfer"

[[allow]]
what   = "unread_input"
names  = ["hwdata[0]", "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[8]", "hwdata[9]", "hwdata[10]",
          "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]",
          "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
          "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the only writable register, ERROR_CLEAR, takes bits 4 to 7; writes to every other register are ignored"

# Clock-domain crossings: core, AHB and TAP clocks are asynchronous
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_reg_bridge.acknowledge", "u_reg_bridge.core_alive",
          "u_tap.start_request", "u_bist.start_acknowledge", "u_bist.busy", "u_bist.done"]
reason = "handshake and status bits, each into a two-flop synchroniser of the sync_2ff wrapper"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
reason = "asserted asynchronously and released through the core's reset synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_write", "u_ahb.request_word", "u_ahb.request_mask"]
reason = "loaded only while the request is low, behind clock gates that stay shut in an AHB reset, so held from the request's rise until its acknowledge returns, through an AHB reset too; the core reads them only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.read_data"]
reason = "loaded in the cycle before the acknowledge rises, behind a clock gate that stays shut in a core reset, so held until the next read, through a core reset too; the AHB side takes them when the synchronised acknowledge rises"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.fail"]
reason = "stable from the edge that raises done until the next test starts or a core reset clears them with done; the TAP copies them when done rises in its view, two tck edges after its synchroniser"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 TRST resets the TAP directly; it is released with TMS high, so the TAP stays in Test-Logic-Reset whatever tck edge the release meets (specification, section 6.3)"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
