# ============================================================================
# setup.tcl  Names and plan of lashio_srp used by the flow
# ============================================================================

namespace eval ::design {
  variable signal_top_layer  M7
  variable supply_top_layer  M9

  # Lanes in the quadrants, mirrored so that their pins face the band
  variable lane_plan {
    u_lane0 north west R0
    u_lane1 north east MY
    u_lane2 south west MX
    u_lane3 south east R180
  }
  variable band_width        102.0
  variable plain_channel_max 12.0

  # Band SRAMs in mirrored pairs, west to east, with their pins facing a
  # shared channel. MY puts the pins on the east edge.
  variable policy_pairs {
    {*u_policy_way0_low*  *u_policy_way0_high*}
    {*u_policy_way1_low*  *u_policy_way1_high*}
  }
  variable list_pair {*u_list_low* *u_list_high*}
  variable sram_channel    10.8
  variable pin_channel_min 9.0

  variable macro_plan {}
  foreach {name row side orientation} $lane_plan {
    lappend macro_plan $name $orientation
  }
  foreach pair [concat $policy_pairs [list $list_pair]] {
    lappend macro_plan [lindex $pair 0] MY [lindex $pair 1] R0
  }

  # Pins: pattern, edge and span along the edge, here by name: the central
  # channel between the lanes, or the band
  variable pin_plan {
    req_* west central central
    res_* east central central
    *     south band   band
  }

  # Registers whose worst path the placed timing report shows: the lane
  # command and merge registers of the hub
  variable timing_focus {*command_register* *merge_labels*}

  # Scan: four core chains on clk and one on reg_clk. The lanes' own chains
  # pass through scan_in and scan_out 0 to 15 and are stitched inside them.
  variable scan_enable          scan_en
  variable synchronizer_pattern *sync*
  variable scan_chains {
    {clk     scan_in[16] scan_out[16]}
    {clk     scan_in[17] scan_out[17]}
    {clk     scan_in[18] scan_out[18]}
    {clk     scan_in[19] scan_out[19]}
    {reg_clk scan_in[20] scan_out[20]}
  }

  # Every third M7 track belongs to the chip, counted from the first track
  variable reserved_layer M7
  variable reserved_phase 0
}
