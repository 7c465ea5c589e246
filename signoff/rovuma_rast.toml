# =============================================================================
# rovuma_rast.toml : sign-off configuration of the flat slice
# =============================================================================

include = ["signoff/rovuma_rast.limits.toml", "signoff/rovuma_rast.power.toml"]
design  = "design.json"
patience = 4

# Release 1.1 is release 1.0's database with the functional ECO
# (`make eco`), and its netlist is the new RTL's synthesis.
[files]
synth = "build/flow/results/asap7/rovuma_rast/eco/1_2_yosys.v"
odb   = "build/flow/results/asap7/rovuma_rast/eco/6_final.odb"
gds   = "build/flow/results/asap7/rovuma_rast/eco/6_final.gds"

# =============================================================================
# ECO
# =============================================================================

# The ECO starts from release 1.0's routed database, rebuilt by `make base`
# from its own commit, and may change only what the new register needs.
[frozen]
start  = "build/base-1.0/build/flow/results/asap7/rovuma_rast/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds DROOP_PEAK as a functional ECO on release 1.0's placed and routed database; the cells under except are the old fan-in gates of the registers whose next state the change alters (u_apb.state, u_apb.apb_pslverr, u_cdc.request_q, core_index, core_write, core_wdata, apb_rdata[5:0]), left without loads once their cones were copied from the new netlist and swept (flow/eco/patch.py lists them in 6_eco_patch.txt)"

# The 101 gates that the patch sweeps from release 1.0's database
except = [
  "_143328_", "_143327_", "_144383_", "_144382_", "_127697_", "_127696_",
  "_127700_", "_127699_", "_127702_", "_127701_", "_127704_", "_127703_",
  "_127706_", "_127705_", "_127708_", "_127707_", "_127710_", "_127709_",
  "_127712_", "_127711_", "_127714_", "_127713_", "_144385_", "_144384_",
  "_127684_", "_127683_", "_127686_", "_127685_", "_127689_", "_127688_",
  "_127691_", "_127690_", "_127694_", "_127693_", "_127717_", "_127716_",
  "_144381_", "_144380_", "_127674_", "_127673_", "_127681_", "_127680_",
  "place12511", "_127864_", "_127863_", "_127862_", "_127861_", "_127860_",
  "_127859_", "_127870_", "_127869_", "_127868_", "_127867_", "_127866_",
  "_127865_", "_127876_", "_127875_", "_127874_", "_127873_", "_127872_",
  "_127871_", "_127882_", "_127881_", "_127880_", "_127879_", "_127878_",
  "_127877_", "_127891_", "_127890_", "_127889_", "_127888_", "_127887_",
  "_127886_", "_127885_", "_127884_", "_127883_", "_127902_", "_127901_",
  "_127900_", "_127899_", "_127898_", "_127896_", "_127895_", "_127894_",
  "_127893_", "_127892_", "_144681_", "_144680_", "_144679_", "_144678_",
  "_144677_", "_144676_", "_127670_", "_127669_", "_127668_", "_127667_",
  "_144400_", "_144399_", "_144398_", "_144397_", "_144396_",
]

# =============================================================================
# Macros
# =============================================================================

# The kit SRAMs' Liberty views carry placeholder power (1.345 pJ on each
# clock edge of every clock pin, 0.129 mW of leakage), which sign-off would
# count on top of power.macro_mw: 6 mW for a single-port and 7.8 mW for a
# two-port macro instead of the specification's 3 and 2 mW. `make
# macro-views` writes copies without the power data (flow/macro_power_lib.py);
# their timing is the kit's.

[[macro]]
name  = "fakeram_256x128"
lib   = "build/views/fakeram_256x128.lib"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
lib   = "build/views/fakeram7_256x32.lib"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_32x46"
lib   = "build/views/fakeregfile_32x46.lib"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
lib   = "build/views/fakeregfile_64x64.lib"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "droop_sensor"
lef   = "views/droop_sensor.lef"
lib   = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["tb/rast_sensor_pkg.sv", "tb/droop_sensor_model.sv"]

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rovuma_rast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rovuma_rast_shift.sdc"]

# =============================================================================
# Ports beyond the specification's budgets
# =============================================================================

# Clocks and asynchronous resets have drivers and no budget; the resets are
# bounded by set_max_delay.
[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# In shift mode the functional ports take a quarter of the 10 ns period on
# each side, as the scan ports do.
[[timing.port]]
name      = "gs_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "px_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "pm_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# =============================================================================
# Structure
# =============================================================================

# The log-opacity table is indexed by the exponent and the top five mantissa
# bits of the opacity (Specification, Section 5.1), so its five low bits are
# read by nothing.
[[allow]]
what   = "unread_input"
names  = ["gs_data[80]", "gs_data[81]", "gs_data[82]", "gs_data[83]", "gs_data[84]"]
reason = "the log-opacity table reads only the opacity's exponent and top five mantissa bits (Specification, Section 5.1)"

# =============================================================================
# Planted faults
# =============================================================================

# The bench must catch a DROOP_PEAK write that wins over a higher code in
# the same cycle (Interface, Section 4).
[[fault]]
name  = "droop_peak_write_wins"
patch = "tb/faults/droop_peak_write_wins.patch"
fails = "bench:run/test=droop_peak"

# =============================================================================
# Scan, which the flow adds
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops, stitches nine chains and ANDs each chain's end with scan_en into scan_out"

# =============================================================================
# Clock-domain crossings (Specification, Section 9; Interface, registers)
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request_q", "u_cdc.acknowledge_q", "u_cdc.armed_q"]
reason = "the four-phase handshake's request, acknowledge and ready levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_stage0", "u_core_reset.u_stage1"]
modes  = ["func"]
reason = "core reset: asserted asynchronously, released through the two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.u_stage0", "u_apb_reset.u_stage1"]
modes  = ["func"]
reason = "APB reset: asserted asynchronously, released through the two-stage synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.core_index", "u_cdc.core_write", "u_cdc.core_wdata"]
reason = "register index, direction and write data, held by the APB side from the request's rise until the acknowledge returns, and taken by the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.apb_rdata"]
reason = "read data, held by the core from the acknowledge's rise until the request falls, and taken by the APB side only once the synchronized acknowledge is high"
