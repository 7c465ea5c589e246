# =============================================================================
# rovuma_rast.toml : sign-off configuration of the flat slice
# =============================================================================

include = ["signoff/rovuma_rast.limits.toml", "signoff/rovuma_rast.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rovuma_rast/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/rovuma_rast/base/6_final.odb"
gds   = "build/flow/results/asap7/rovuma_rast/base/6_final.gds"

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

# The bench must catch a wrong REVISION value (Interface, Section 4).
[[fault]]
name  = "revision_major_wrong"
patch = "tb/faults/revision_major_wrong.patch"
fails = "bench:run/test=registers,revision"

# The bench must catch a STATUS.ALARM clear that wins over a new alarm in
# the same cycle (Interface, Section 4).
[[fault]]
name  = "alarm_clear_wins"
patch = "tb/faults/alarm_clear_wins.patch"
fails = "bench:run/test=alarm,alarm_status"

# The bench must catch STATUS.ALARM set one clk edge late (Interface, Section 4).
[[fault]]
name  = "alarm_set_late"
patch = "tb/faults/alarm_set_late.patch"
fails = "bench:run/test=alarm,alarm_status"

# The bench must catch an FP8 product of exactly 484 that is not saturated,
# so a rounded-up negative term wraps to 0 (Specification, Section 5.3).
[[fault]]
name  = "fp8_saturation_bound"
patch = "tb/faults/fp8_saturation_bound.patch"
fails = "bench:run/test=review"

# The bench must catch read data that follows the register after the core
# has taken the read (Interface, Section 4).
[[fault]]
name  = "read_hold_tracks"
patch = "tb/faults/read_hold_tracks.patch"
fails = "bench:run/test=droop_peak"

# =============================================================================
# Gate bench
# =============================================================================

# The testbench with a check bound to every lane clock gate, which fails a
# run when a gated clock has an edge while every lane is idle. It reaches
# inside the design, so it stays out of design.json's bench, which also
# runs on netlists.
[[extra_bench]]
top      = "rovuma_rast_tb"
files    = ["tb/rast_sensor_pkg.sv", "tb/rast_tb_pkg.sv", "tb/rast_tb_port_checks.sv",
            "tb/rovuma_rast_tb.sv", "tb/rast_tb_gate_bind.sv"]
plusargs = ["+test=review"]

# THROTTLE_COUNT wraps from 0xFFFF to 0 (Interface, Section 4): 65,537
# one-cycle alarms, too long for the gate-level runs of design.json's bench.
[[extra_bench]]
top      = "rovuma_rast_tb"
files    = ["tb/rast_sensor_pkg.sv", "tb/rast_tb_pkg.sv", "tb/rast_tb_port_checks.sv", "tb/rovuma_rast_tb.sv"]
plusargs = ["+test=throttle_wrap"]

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
from   = ["u_cdc.apb_rdata", "u_cdc.apb_error"]
reason = "read data and the refusal flag, held by the core from the acknowledge's rise until the request falls, and taken by the APB side only once the synchronized acknowledge is high"
