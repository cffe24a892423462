# Synthesis with inferred clock gates, for SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, flat
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# synchronizer registers, by their source module; they stay out of the scan chains
select -set synchronizers t:\$_*DFF* a:src=*scmp_sync_bit.sv* %i t:\$_*DFF* a:src=*scmp_reset_sync.sv* %i %u
tee -q -o $::env(RESULTS_DIR)/synchronizers.txt select -list @synchronizers

# Every enable register set gets an LVT clock gate. Its test enable is tied low
# here and joined to scan_en when the flops become scan flops.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:ICGx1_ASAP7_75t_L

# flops and logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
