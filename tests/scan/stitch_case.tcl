read_db $::env(CASE_DB)
set block [ord::get_db_block]
set out $::env(CASE_OUT)

switch $::env(CASE_KIND) {
  good {
    source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
    write_db $out/stitched.odb
    write_verilog $out/stitched.v
  }
  open_input {
    # Chain 3 loses the scan input of its 501st flop.
    set stream [open $out/chains.txt]
    while {[gets $stream line] >= 0} {
      lassign [split $line " "] chain position clock name
      if {$chain eq "3" && $position eq "500"} break
    }
    close $stream
    [[$block findInst $name] findITerm SI] disconnect
    write_verilog $out/open_input.v
  }
  synchronizer_end {
    # The flop that ends chain 0 is renamed as a synchronizer's first stage, so the chain must end elsewhere.
    [$block findInst $::env(CASE_LAST)] rename u_case_sync.stage1\$_DFF_P_
    source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
  }
  restitch {
    source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
  }
}
