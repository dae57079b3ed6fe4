# gemv_slice sign-off configuration after the code_overrun ECO
include = "signoff/gemv_slice_overrun.limits.toml"
design = "build/overrun/design.json"
patience = 4

[vars]
variant = "cpc4"
layout = "cpc4_overrun"
block = "cpc4_overrun_se"
handoff = "build/handoff/cpc4_overrun"

# The synthesis of the patched sources, and the release 1.2 layout after the
# code_overrun ECO and the hold ECO on scan_en
[files]
synth = "build/flow/results/asap7/gemv_slice/$layout/1_2_yosys.v"
odb = "build/flow/results/asap7/gemv_slice/$block/6_final.odb"
gds = "build/flow/results/asap7/gemv_slice/$block/6_final.gds"

# Only the cells of the ECO and of the hold ECO on scan_en may differ from the
# release 1.2 layout. The three
# gates of the old read path of STATUS bit 10 drive nothing once the register
# takes its new cone, and the three new flops are sinks of the register
# block's clock leaf clknet_leaf_199_core_clk_regs. The names are stable
# because the 1.2 database rebuilds exactly at the pinned thread count.
[frozen]
start = "build/flow/results/asap7/gemv_slice/cpc4_eco/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  "_115690_",
  "_115691_",
  "_115692_",
  "u_code_ingress.credit_launched$_SDFF_PP0_",
  "u_code_ingress.credit_launched_before$_SDFF_PP0_",
  "u_csr.code_overrun$_SDFFE_PP0P_",
]
reason = "the removed gates of the old STATUS bit 10 read path, and the new flops of code_overrun on an ungated register-block leaf"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Port drivers and loads, and the budgets that the specification leaves to the project
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# The scan ports, scan_en among them, have 3 ns outside the block in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# Power from the sustained workload
[power]
workload = "test=workload"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pins, each taken into its own domain by a two-flop synchronizer; in shift as well, where scan_en is timed and not held, so the reset reaches the first stage's data pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req", "u_bridge.ack", "u_core_reset.rst", "u_fabric_reset.rst"]
reason = "four-phase request and acknowledge, and each domain's reset into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr", "u_ahb.bridge_write", "u_ahb.bridge_wdata", "u_bridge.bridge_rdata", "u_bridge.bridge_error"]
reason = "held stable from before the request rises until the acknowledge falls, and taken only under the synchronized request or acknowledge"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ are handled alike and IDLE and BUSY alike, so only HTRANS[1] is read"

# Clock gates and memory enables against the work of their units. It reaches
# inside dut, so it is an extra bench: gatesim and a release do not run it.
[[extra_bench]]
top = "gemv_slice_watch_tb"
files = ["tb/gemv_ref_pkg.sv", "tb/gemv_slice_tb.sv", "tb/gemv_slice_watch_tb.sv"]
plusargs = ["+test=golden", "+test=tiles", "+test=gated_reset", "+test=backpressure +seed=1"]
timescale = "1ns/1ps"

# Faults of the change, each caught by the run written for it. The design's
# own faults are judged on the release 1.2 configuration, whose sources these
# are before the patch.
[[fault]]
patch = "signoff/faults/overrun_rule_one_edge.patch"
fails = "bench:run/test=link_reset"

[[fault]]
patch = "signoff/faults/overrun_clear_beats_set.patch"
fails = "bench:run/test=registers"

# A hand-off abstract that has lost a pin: the view check must stop it
[[fault]]
name = "lef_pin_dropped"
build = "perl -0pi -e 's/^  PIN act_valid\\n.*?^  END act_valid\\n//ms' $handoff/gemv_slice.lef"
command = "make --no-print-directory check-views VIEW_RESULTS=build/flow/results/asap7/gemv_slice/$block HANDOFF=$handoff"
says = "LEF has no port act_valid"
needs = [
  "$handoff/gemv_slice.v",
  "$handoff/gemv_slice.lef",
  "$handoff/gemv_slice.gds",
  "$handoff/gemv_slice_slow.lib",
  "$handoff/gemv_slice_shift_slow.lib",
  "$handoff/gemv_slice_slow.spef",
  "$handoff/gemv_slice_func_slow.sdc",
  "$handoff/work/block_func_slow.tsv",
  "$handoff/work/lines_func_slow.tsv",
  "$handoff/gemv_slice_shift_slow.sdc",
  "$handoff/work/block_shift_slow.tsv",
  "$handoff/work/lines_shift_slow.tsv",
  "$handoff/gemv_slice_typical.lib",
  "$handoff/gemv_slice_shift_typical.lib",
  "$handoff/gemv_slice_typical.spef",
  "$handoff/gemv_slice_func_typical.sdc",
  "$handoff/work/block_func_typical.tsv",
  "$handoff/work/lines_func_typical.tsv",
  "$handoff/gemv_slice_shift_typical.sdc",
  "$handoff/work/block_shift_typical.tsv",
  "$handoff/work/lines_shift_typical.tsv",
  "$handoff/gemv_slice_fast.lib",
  "$handoff/gemv_slice_shift_fast.lib",
  "$handoff/gemv_slice_fast.spef",
  "$handoff/gemv_slice_func_fast.sdc",
  "$handoff/work/block_func_fast.tsv",
  "$handoff/work/lines_func_fast.tsv",
  "$handoff/gemv_slice_shift_fast.sdc",
  "$handoff/work/block_shift_fast.tsv",
  "$handoff/work/lines_shift_fast.tsv",
  "build/flow/results/asap7/gemv_slice/$block/6_final.def",
]

# A timing model with one setup arc 20 ps optimistic: the port comparison must stop it
[[fault]]
name = "optimistic_model_arc"
build = "python3 scripts/faults/optimistic_arc.py $handoff/gemv_slice_slow.lib act_valid 20"
command = "make --no-print-directory check-views VIEW_RESULTS=build/flow/results/asap7/gemv_slice/$block HANDOFF=$handoff"
says = "FAIL: slow func setup act_valid"
needs = [
  "$handoff/gemv_slice.v",
  "$handoff/gemv_slice.lef",
  "$handoff/gemv_slice.gds",
  "$handoff/gemv_slice_slow.lib",
  "$handoff/gemv_slice_shift_slow.lib",
  "$handoff/gemv_slice_slow.spef",
  "$handoff/gemv_slice_func_slow.sdc",
  "$handoff/work/block_func_slow.tsv",
  "$handoff/work/lines_func_slow.tsv",
  "$handoff/gemv_slice_shift_slow.sdc",
  "$handoff/work/block_shift_slow.tsv",
  "$handoff/work/lines_shift_slow.tsv",
  "$handoff/gemv_slice_typical.lib",
  "$handoff/gemv_slice_shift_typical.lib",
  "$handoff/gemv_slice_typical.spef",
  "$handoff/gemv_slice_func_typical.sdc",
  "$handoff/work/block_func_typical.tsv",
  "$handoff/work/lines_func_typical.tsv",
  "$handoff/gemv_slice_shift_typical.sdc",
  "$handoff/work/block_shift_typical.tsv",
  "$handoff/work/lines_shift_typical.tsv",
  "$handoff/gemv_slice_fast.lib",
  "$handoff/gemv_slice_shift_fast.lib",
  "$handoff/gemv_slice_fast.spef",
  "$handoff/gemv_slice_func_fast.sdc",
  "$handoff/work/block_func_fast.tsv",
  "$handoff/work/lines_func_fast.tsv",
  "$handoff/gemv_slice_shift_fast.sdc",
  "$handoff/work/block_shift_fast.tsv",
  "$handoff/work/lines_shift_fast.tsv",
  "build/flow/results/asap7/gemv_slice/$block/6_final.def",
]

# The ECO layout's func model with one setup arc moved by 2 ps: the
# comparison of the func models with those of the gemv_slice configuration,
# which allows 1 ps, must stop it. The shift models are left out here, since
# the three new flops on scan_en's tree move its arcs by up to 2.0 ps
# (signoff/pending, compare_views_scan_en).
[[fault]]
name = "moved_model_arc"
build = "python3 scripts/faults/optimistic_arc.py $handoff/gemv_slice_slow.lib act_valid 2"
command = "python3 scripts/compare_views.py --base build/handoff/cpc4 --new $handoff --modes func"
says = "FAIL: func slow: act_valid"
needs = [
  "build/handoff/cpc4/gemv_slice.lef",
  "build/handoff/cpc4/gemv_slice_slow.lib",
  "build/handoff/cpc4/gemv_slice_shift_slow.lib",
  "build/handoff/cpc4/gemv_slice_typical.lib",
  "build/handoff/cpc4/gemv_slice_shift_typical.lib",
  "build/handoff/cpc4/gemv_slice_fast.lib",
  "build/handoff/cpc4/gemv_slice_shift_fast.lib",
  "$handoff/gemv_slice.lef",
  "$handoff/gemv_slice_slow.lib",
  "$handoff/gemv_slice_shift_slow.lib",
  "$handoff/gemv_slice_typical.lib",
  "$handoff/gemv_slice_shift_typical.lib",
  "$handoff/gemv_slice_fast.lib",
  "$handoff/gemv_slice_shift_fast.lib",
]

# Faults in the project's checks. Each build or patch damages the copy of the
# database or sources that signoff makes for the fault.

# Scan shift simulation: one chain cut at a scan input
[[fault]]
name = "scan_chain_cut"
build = "FAULT_DB=build/flow/results/asap7/gemv_slice/$block/6_final.odb openroad -exit -no_init -threads 4 scripts/faults/cut_scan_chain.tcl"
command = "scripts/scan_shift_sim.sh build/flow/results/asap7/gemv_slice/$block/6_final.odb"
says = "FAIL: scan shift simulation"
release = true

# Floorplan check: a memory mirrored away from its pin channel
[[fault]]
name = "memory_flipped"
build = "FAULT_DB=build/flow/results/asap7/gemv_slice/$variant/3_place.odb openroad -exit -no_init -threads 4 scripts/faults/flip_memory.tcl"
command = "make --no-print-directory check-floorplan CHECK_DB=build/flow/results/asap7/gemv_slice/$variant/3_place.odb THREADS=4"
says = "has its pins on the west side"
needs = ["build/flow/results/asap7/gemv_slice/$variant/3_place.odb"]

# Threshold voltage count: 40% of the cells swapped to SLVT
[[fault]]
name = "slvt_share"
build = "FAULT_DB=build/flow/results/asap7/gemv_slice/$block/6_final.odb openroad -exit -no_init -threads 4 scripts/faults/swap_to_slvt.tcl"
command = "make --no-print-directory count-vt CHECK_DB=build/flow/results/asap7/gemv_slice/$block/6_final.odb THREADS=4"
says = "FAIL: SLVT share"

# Four-state reset check: the result queue's count left out of reset
[[fault]]
patch = "scripts/faults/xcheck_unreset_count.patch"
command = "make --no-print-directory xcheck"
says = "xcheck: FAIL"

# Clock tree report: a clock buffer left driving nothing, as a group moved up
# the tree once left one
[[fault]]
name = "unloaded_clock_buffer"
build = "FAULT_DB=build/flow/results/asap7/gemv_slice/$block/6_final.odb openroad -exit -no_init -threads 4 scripts/faults/unloaded_clock_buffer.tcl"
command = "make --no-print-directory clock-report CLOCK_DB=build/flow/results/asap7/gemv_slice/$block/6_final.odb CLOCK_CORNERS=SS CLOCK_MODES=func THREADS=4"
says = "drive no load"

# Clock tree report: the gated subtrees in RVT, about 60 ps later at SS,
# against a register skew limit of 120 ps (on the routed trial of the balanced
# tree, before its ECO stage: 90.6 ps without the fault, 149.7 ps with it)
[[fault]]
name = "slow_gated_clocks"
build = "FAULT_DB=build/flow/results/asap7/gemv_slice/$block/6_final.odb openroad -exit -no_init -threads 4 scripts/faults/slow_gated_clocks.tcl"
command = "make --no-print-directory clock-report CLOCK_DB=build/flow/results/asap7/gemv_slice/$block/6_final.odb CLOCK_CORNERS=SS CLOCK_MODES=func CLOCK_MAX_SKEW_PS=120 THREADS=4"
says = "FAIL: core_clk register skew"
