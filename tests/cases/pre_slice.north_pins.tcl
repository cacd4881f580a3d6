# Slice settings with the victim and fill pins moved to the north edge

source flow/settings/pre_slice.tcl
set pin_groups {
  bottom 0.22 0.40 {req_* rsp_*}
  bottom 0.40 0.49 {reg_* rst_core_n bist_start busy bist_done bist_fail}
  bottom 0.495 0.505 {clk_core}
  bottom 0.51 0.57 {test_mode scan_en scan_in* scan_out*}
  top 0.57 0.95 {vic_* fill0_* fill1_*}
}
