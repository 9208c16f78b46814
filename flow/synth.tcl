# ------------------------------------------------------------------
# synth.tcl: Yosys synthesis with clock gating for ORFS
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ---------------------------------------------------------------- coarse and fine

set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# Flops keep the name of the register they hold, for equivalence.
splitnets
yosys rename -wire t:*DFF*

# ---------------------------------------------------------------- clock gates

# Registers that capture an input port, or drive an output port through at
# most two gates, hold by a multiplexer instead of a clock gate. Their clock
# pins then stay at the mean arrival that the port budgets count from.
select -set capturing i:* {%co1:+[D,E]} t:*DFF* %i
select -set driving o:* {%ci5:+[Q,Y,A,B]} t:*DFF* %i
select -set port_registers @capturing @driving %u
tee -o $::env(REPORTS_DIR)/synth_port_registers.txt select -list @port_registers
dffunmap -ce-only @port_registers
select -clear

clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# ---------------------------------------------------------------- mapping

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
    techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---------------------------------------------------------------- reports and netlist

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
