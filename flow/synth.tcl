yosys -import

set top $::env(TOP)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# The kit's own exclusions, plus cells that ABC must never pick as logic
# (delay cells, tri-state drivers and the antenna diode).
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
              sg13g2_dlygate4sd3_1 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4
              sg13g2_einvn_8 sg13g2_antennanp sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1
              sg13g2_sdfrbpq_2 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1} {
  lappend dont_use -dont_use $cell
}

source [file dirname [info script]]/synth_read.tcl

# Merging equal registers, replacing constant ones, recoding a state machine
# or naming a register after another alias (a lane's copy of sequence_select,
# say) would leave registers that the sign-off's RTL comparison can't pair
# from an arbitrary state once cloning has added copies. Each flip-flop is
# therefore held in a stand-in cell while the logic is optimized.
select -assert-none {t:$_ALDFF_* t:$_DFFE_* t:$_SDFF* t:$_DFFSR_* t:$_DLATCH* t:$_SR_* t:$_DFF_N*}
write_json $result_dir/registers.json
exec python3 [file dirname [info script]]/register_names.py --cells $result_dir/registers.json \
  $result_dir/register_cells.ys $top
script $result_dir/register_cells.ys
read_verilog -lib [file dirname [info script]]/register_cells.v
techmap -map [file dirname [info script]]/register_hold.v {t:$_DFF_*}

# GENERIC SYNTHESIS
synth -top $top -booth -noabc -run coarse:fine
synth -top $top -booth -noabc -run fine:check
techmap -map [file dirname [info script]]/register_release.v {t:teq_hold_*}
select -assert-none {t:teq_hold_*}
opt_clean

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraint_file $result_dir/abc.constr
set file [open $constraint_file w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
  -constr $constraint_file -D [expr {round($::env(CORE_PERIOD_NS) * 1000)}]
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REGISTER NETS
# Each flip-flop's output net takes the flip-flop's name where no port or
# other net holds it.
write_json $result_dir/registers.json
exec python3 [file dirname [info script]]/register_names.py --nets $result_dir/registers.json \
  $result_dir/register_nets.ys $top
script $result_dir/register_nets.ys
file delete $result_dir/registers.json

# CHECK AND WRITE
tee -o $report_dir/synth_check.txt check -mapped
set liberty_args {}
foreach lib [concat $cell_lib $macro_libs] { lappend liberty_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args

proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  if {![regexp {(\d+) objects} $text -> number]} { error "select -count gave '$text'" }
  return $number
}
set cells [count {t:sg13g2_*}]
set aside [count {t:sg13g2_buf_* t:sg13g2_tiehi t:sg13g2_tielo %u}]
set flops [count {t:sg13g2_dfrbp*}]
set file [open $report_dir/synth_cells.txt w]
puts $file "logic cells [expr {$cells - $aside}] (buffers and ties aside), flip-flops $flops, all cells $cells"
close $file

write_verilog -noexpr -noattr -nohex -nodec $result_dir/1_synth.v
