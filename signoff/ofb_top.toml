# ============================================================================
# ofb_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/ofb_top.limits.toml", "signoff/ofb_top.sources.toml"]
design  = "design.json"

[files]
synth = "build/top/synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ofb_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ofb_top.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Hardened slice partition, views from its own layout
[[macro]]
name = "ofb_slice"
lef  = "build/slice/ofb_slice.lef"
gds  = "build/slice/final.gds"
lib  = { slow = "build/slice/ofb_slice_ss.lib", typical = "build/slice/ofb_slice_tt.lib", fast = "build/slice/ofb_slice_ff.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped after the floorplan and stitched by location after global placement"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "only 32-bit accesses are served, so the byte lanes of haddr are not decoded; bursts, protection and SEQ against NONSEQ change nothing in this slave"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.access_request", "u_ahb_regs.transfer_request", "u_cfg_agent.access_ack", "u_cfg_agent.cfg_run", "u_cfg_agent.cfg_switch", "u_cfg_agent.commit_busy", "u_cfg_agent.reload_wanted", "u_cfg_agent.start_error", "u_cfg_agent.started", "u_cfg_agent.transfer_ack"]
reason = "request and acknowledge levels of the register handshakes, and quasi-static status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["hresetn", "core_rst_n"]
reason = "each raw reset reaches only its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_agent.core_in_reset"]
reason = "the core's reset status enters the register port through a synchronizer; it drives STATUS bit 1, ends core-domain accesses with ERROR and holds off the reload transfer while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.access_index", "u_ahb_regs.access_write", "u_ahb_regs.access_data"]
reason = "a core-domain register access is held stable from the request until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.transfer_reload", "u_ahb_regs.transfer_map", "u_ahb_regs.transfer_oh_otu", "u_ahb_regs.transfer_oh_sm"]
reason = "the commit and reload words stand in a holding register that is not reset and is loaded only while no transfer is open"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_agent.cfg_switch_multiframe", "u_cfg_agent.access_rdata"]
reason = "the switch number and a counter value are held in the core until the register port has taken them after a synchronized level"

[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in"]
reason = "scan inputs reach only the scan inputs of flops, whose scan enable is held at 0 in functional mode"

# The run that found the reload race of release 1.1 must fail on the RTL
# with the reload request raised at the reset again
[[fault]]
name    = "reload_race"
patch   = "tests/faults/reload_race.patch"
command = "make bench-meta META_FILTER='meta_both_resets_1$'"
says    = "commit still pending after the reload"

# The register port's reset runs must fail on the RTL with each fault back:
# the core reset clearing the agent's busy level, and the old retire
# condition of the address phase
[[fault]]
name    = "pending_core_reset"
patch   = "tests/faults/pending_core_reset.patch"
command = "make bench-resets RESETS_FILTER='^pending_core_reset$'"
says    = "pending 0 before the port could see"

[[fault]]
name    = "address_power_up"
patch   = "tests/faults/address_power_up.patch"
command = "make bench-resets RESETS_FILTER='^power_up_alone_commit$'"
says    = "expected hreadyout 1 and hresp 0 from edge 4"
