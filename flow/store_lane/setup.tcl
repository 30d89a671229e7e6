# Lane names and sizes used by more than one stage

namespace eval flow {
    variable scan_enable scan_en
    variable scan_chains {
        {scan_in[0] scan_out[0] core_clk}
        {scan_in[1] scan_out[1] core_clk}
    }
    variable sync_first_stage {(^|/)stage1[^/]*$}

    variable staging_master fakeram_256x64
    variable staging_role {(?:^|/)u_((?:data|meta)\d+)(?:/|$)}
    variable pin_channel 12.0

    variable reset_net rst_n
    variable reset_gated_outputs {
        sm_cmd_ready sm_req_valid sm_bar_valid trk_total_valid err_descriptor err_framing l2_wr_valid
    }
}
