# ============================================================================
# setup.tcl  Names and plan of srp_lane used by the flow
# ============================================================================

namespace eval ::design {
  variable start_utilization 52
  variable signal_top_layer  M6
  variable supply_top_layer  M6

  # SRAM columns from west to east, with their orientation, each listed from
  # south to north, and the gap east of each column. MY puts the pins on the
  # east edge, so each gap of 10.8 um is a pin channel shared by two columns.
  variable sram_columns {
    MY {*u_cache_way0* *u_cache_way1*}
    R0 {*u_cache_way2* *u_cache_way3*}
    MY {*u_cache_way4* *u_ecmp_table*}
    R0 {*u_srgb_table*}
  }
  variable sram_gaps       {10.8 0.0 10.8 0.0}
  variable pin_channel_min 9.0

  variable macro_plan {}
  foreach {orientation column} $sram_columns {
    foreach pattern $column {
      lappend macro_plan $pattern $orientation
    }
  }

  # Pins: pattern, edge and span along the edge in um
  variable pin_plan {* east 0 40}

  # Registers whose worst path the placed timing report shows: the member
  # select stage and the output register
  variable timing_focus {*member_index* *out_data*}

  # Scan: four chains on clk
  variable scan_enable          scan_en
  variable synchronizer_pattern *sync*
  variable scan_chains {
    {clk scan_in[0] scan_out[0]}
    {clk scan_in[1] scan_out[1]}
    {clk scan_in[2] scan_out[2]}
    {clk scan_in[3] scan_out[3]}
  }

  # Spares for the label change beside the output registers
  variable spare_anchor *out_data*
  variable spare_tie    {TIELOx1_ASAP7_75t_L L}
  variable spare_cells {
    AO22x1_ASAP7_75t_L  24
    AO21x1_ASAP7_75t_L   6
    NAND2x1_ASAP7_75t_L  6
    NOR2x1_ASAP7_75t_L   6
    INVx1_ASAP7_75t_L    8
    AND2x2_ASAP7_75t_L   4
    OR2x2_ASAP7_75t_L    4
  }
}
