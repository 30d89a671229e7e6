# Engine names and sizes used by more than one stage

namespace eval flow {
    variable scan_enable scan_en
    variable scan_chains {
        {scan_in[16] scan_out[16] core_clk}
        {scan_in[17] scan_out[17] core_clk}
        {scan_in[18] scan_out[18] fab_clk}
    }
    variable sync_first_stage {(^|/)stage1[^/]*$}

    variable lane_master store_lane
    variable lane_role {^u_lane(\d+)$}
}
