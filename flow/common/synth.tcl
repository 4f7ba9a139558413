source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# REGISTER ARRAYS
# Small arrays become flip-flops named array[word] before the memory passes, which would merge a
# read register into the port or widen the words, and the equivalence check pairs registers by name.
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# GENERIC SYNTHESIS
# The steps of synth up to its fine stage, without state machine recoding and with -keepdc on every
# opt. Recoding left the clear handshake's state without partners in the RTL comparison, and -keepdc
# stops a register without reset from being merged with a twin or tied to a constant, which holds
# only once it has been loaded.
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
opt_clean
opt -fast -full -keepdc
opt -full -keepdc
techmap
opt -fast -keepdc
chformal -remove
delete t:\$print
opt -purge -keepdc
select -assert-none t:\$dlatch t:\$adlatch t:\$_DLATCH_*

# Keep the register names of the RTL for equivalence and reports
splitnets
yosys rename -wire t:*DFF*

# CLOCK GATES
# One gate for every enable that holds four registers or more. SE is tied low here and joined to
# scan_en by the scan swap after the floorplan.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# TECHNOLOGY MAPPING
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
