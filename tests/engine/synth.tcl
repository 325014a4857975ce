# ======================================================================
# synth.tcl  Stand-alone yosys synthesis of one engine unit
# ======================================================================

yosys -import

set top     $::env(UNIT_TOP)
set params  $::env(UNIT_PARAMS)
set sources $::env(UNIT_SOURCES)
set libs    $::env(UNIT_LIBS)
set out     $::env(UNIT_OUT)

set dont_use {-dont_use *xp* -dont_use *x1p* -dont_use SDF* -dont_use ICG*
              -dont_use DFFASRHQN* -dont_use DHL* -dont_use DLL* -dont_use DFFL*
              -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3*}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

read_slang {*}$params {*}$sources
hierarchy -top $top
synth -top $top -flatten -booth
dfflibmap {*}$dont_use -liberty [lindex $libs end]
design -save mapped_ff

# Area mapping
abc {*}$dont_use {*}$lib_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
tee -o $out.area.stat stat {*}$lib_args

# Timing mapping with the flow's speed script, for the slack check
design -load mapped_ff
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1111 -constr $::env(UNIT_CONSTR) {*}$dont_use {*}$lib_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
tee -o $out.speed.stat stat {*}$lib_args
write_verilog -noattr $out.speed.v
