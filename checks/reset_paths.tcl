# =============================================================================
# reset_paths.tcl : gate-level netlist for the reset path check
# =============================================================================
yosys -import

set top    $::env(RESET_PATHS_TOP)
set rtl    $::env(RESET_PATHS_FILES)
set boxes  $::env(RESET_PATHS_BOXES)
set models $::env(RESET_PATHS_MODELS)
set out    $::env(RESET_PATHS_JSON)

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------
# Kit cells and SRAM macros stay black boxes with their pin directions. The
# reset synchronizers and hardened blocks are black boxes too, so that their
# outputs and inputs can be found by name.
read_liberty -lib $::env(RESET_PATHS_LIBERTY)
foreach model $models {
  read_verilog -lib $model
}

set box_args {}
foreach name $boxes {
  lappend box_args --blackboxed-module $name
}
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$box_args {*}$rtl
hierarchy -check -top $top

# -----------------------------------------------------------------------------
# Single-bit gates and flops
# -----------------------------------------------------------------------------
# No opt_dff or abc, so every flop keeps its next-state logic as written.
yosys proc
flatten
memory
opt_clean
techmap
opt_clean

write_json $out
