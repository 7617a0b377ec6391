yosys -import
source flow/common/platform.tcl
set build $::env(TOP_BUILD)

# CELL LIBRARIES
# Cells are mapped at the slow corner in LVT. RVT is read for the
# clock_gate wrapper's ICGx1_ASAP7_75t_R alone.
set map_libs [cell_libs SS LVT]
foreach lib $map_libs {
  read_liberty -lib -ignore_miss_func $lib
}
read_liberty -lib -ignore_miss_func [lsearch -inline -glob [cell_libs SS RVT] *SEQ*]

# LANE AS A BLACK BOX
# The lane's Liberty gives its ports once its views exist. Before that the
# lane's RTL is read but not elaborated, and the macros that its units name
# are read as black boxes.
if {$::env(TOP_LANE_LIB) ne ""} {
  read_liberty -lib $::env(TOP_LANE_LIB)
  read_slang -D SYNTHESIS --top frag_resolver {*}$::env(TOP_OWN_RTL)
} else {
  foreach lib [macro_libs] {
    read_liberty -lib $lib
  }
  read_slang -D SYNTHESIS --top frag_resolver --blackboxed-module frag_lane {*}$::env(TOP_RTL)
}

# The lane's instances carry its RTL's parameters, which a hardened block
# does not take.
setparam -unset CONTEXTS -unset CTX_W -unset ROW_W -unset SLOTS t:frag_lane
select -assert-none t:frag_lane r:* %i
hierarchy -check -top frag_resolver

# Assertions in the RTL are for simulation only.
chformal -remove
delete {t:$print}

# The only flops with an asynchronous reset are those of the reset
# synchronizers. Several units have one of their own on the same input, and
# synthesis would merge them into one flop that drives the whole die.
yosys proc
setattr -set keep 1 {t:$aldff} {t:$adff}

# GENERIC SYNTHESIS
synth -top frag_resolver -flatten -run :fine
memory_map
opt -full
techmap
opt -fast -purge

# FLIP-FLOPS
# Registers are named after their outputs, so that the floorplan, the SDC
# and equivalence find them. DFFHQx4 has no scan twin and is never used.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty [lindex $map_libs end] -dont_use DFFHQx4*
opt

# COMBINATIONAL MAPPING
set liberty_args [concat {*}[lmap lib $map_libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
abc -D $::env(TOP_PERIOD_PS) {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# CONSTANTS AND ASSIGNS
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
insbuf -buf {*}$buffer_cell
check -assert

# NETLIST AND COUNTS
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth/frag_resolver.v
