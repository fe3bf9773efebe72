# Release 2.4's metal fix on release 2.3's layout: BLANK_QUIET from the
# spare cells of clusters c43 (beside the decoder) and c41 (beside the error
# register). Each line connects one pin; a net that does not exist yet is
# made, and a pin leaves its old net, tie or signal.
set metal_fix {
    {spare_c43_nand3_1_0 A _01246_}
    {spare_c43_nand3_1_0 B _18936_}
    {spare_c43_nand3_1_0 C u_seq.pin_data[17]}
    {spare_c43_nand3_1_0 Y bq_address_n}
    {spare_c43_inv_2_0 A bq_address_n}
    {spare_c43_inv_2_0 Y bq_address}

    {spare_c43_inv_2_1 A _18947_}
    {spare_c43_inv_2_1 Y bq_legal_n}
    {spare_c43_nand2_1_0 A bq_legal_n}
    {spare_c43_nand2_1_0 B bq_address_n}
    {spare_c43_nand2_1_0 Y bq_legal}
    {_51437_ B_N bq_legal}
    {_64120_ B_N bq_legal}

    {spare_c43_nor2_1_0 A _01256_}
    {spare_c43_nor2_1_0 B bq_address_n}
    {spare_c43_nor2_1_0 Y bq_load}
    {spare_c43_mux2_1_0 A0 bq_staged}
    {spare_c43_mux2_1_0 A1 u_seq.pin_data[0]}
    {spare_c43_mux2_1_0 S bq_load}
    {spare_c43_mux2_1_0 X bq_staged_next}
    {spare_c43_sdfrbpq_1_0 D bq_staged_next}
    {spare_c43_sdfrbpq_1_0 Q bq_staged}
    {spare_c43_sdfrbpq_1_0 RESET_B spare_c43_hi_3}

    {spare_c43_nand2_1_1 A net5245}
    {spare_c43_nand2_1_1 B bq_written}
    {spare_c43_nand2_1_1 Y bq_written_hold_n}
    {spare_c43_o21ai_1_0 A1 _01256_}
    {spare_c43_o21ai_1_0 A2 bq_address_n}
    {spare_c43_o21ai_1_0 B1 bq_written_hold_n}
    {spare_c43_o21ai_1_0 Y bq_written_next}
    {spare_c43_sdfrbpq_1_1 D bq_written_next}
    {spare_c43_sdfrbpq_1_1 Q bq_written}
    {spare_c43_sdfrbpq_1_1 RESET_B net7058}

    {spare_c43_mux2_1_1 A0 bq_staged}
    {spare_c43_mux2_1_1 A1 net2421}
    {spare_c43_mux2_1_1 S bq_address}
    {spare_c43_mux2_1_1 X bq_commit_value}
    {spare_c43_o21ai_1_1 A1 bq_written}
    {spare_c43_o21ai_1_1 A2 bq_address}
    {spare_c43_o21ai_1_1 B1 _18948_}
    {spare_c43_o21ai_1_1 Y bq_commit_n}
    {spare_c43_mux2_1_2 A0 bq_commit_value}
    {spare_c43_mux2_1_2 A1 bq_shadow}
    {spare_c43_mux2_1_2 S bq_commit_n}
    {spare_c43_mux2_1_2 X bq_shadow_next}
    {spare_c43_sdfrbpq_1_2 D bq_shadow_next}
    {spare_c43_sdfrbpq_1_2 Q bq_shadow}
    {spare_c43_sdfrbpq_1_2 RESET_B net7058}

    {spare_c43_mux2_1_3 A0 bq_active}
    {spare_c43_mux2_1_3 A1 bq_shadow}
    {spare_c43_mux2_1_3 S net11809}
    {spare_c43_mux2_1_3 X bq_active_next}
    {spare_c43_sdfrbpq_1_3 D bq_active_next}
    {spare_c43_sdfrbpq_1_3 Q bq_active}
    {spare_c43_sdfrbpq_1_3 RESET_B net7061}

    {spare_c43_nor2_1_1 A u_seq.follows_boundary}
    {spare_c43_nor2_1_1 B u_seq.pin_user}
    {spare_c43_nor2_1_1 Y bq_inside_line}
    {spare_c43_nand2_1_2 A bq_active}
    {spare_c43_nand2_1_2 B bq_inside_line}
    {spare_c43_nand2_1_2 Y bq_error_kept}
    {spare_c41_nand2_1_0 A _31630_}
    {spare_c41_nand2_1_0 B bq_error_kept}
    {spare_c41_nand2_1_0 Y bq_frame_error_n}
    {spare_c41_inv_2_0 A bq_frame_error_n}
    {spare_c41_inv_2_0 Y bq_frame_error}
    {u_seq.beat_errors[1]$_DFF_PP0_ D bq_frame_error}

    {spare_c43_slgcp_1_0 GATE spare_c43_hi_3}

    {spare_c43_sdfrbpq_1_0 SCD u_seq.follows_boundary}
    {spare_c43_sdfrbpq_1_0 SCE net8247}
    {spare_c43_sdfrbpq_1_1 SCD bq_staged}
    {spare_c43_sdfrbpq_1_1 SCE net8247}
    {spare_c43_sdfrbpq_1_2 SCD bq_written}
    {spare_c43_sdfrbpq_1_2 SCE net8237}
    {spare_c43_sdfrbpq_1_3 SCD bq_shadow}
    {spare_c43_sdfrbpq_1_3 SCE net6320}
    {u_seq.beat_data[4]$_DFF_P_ SCD bq_active}
}
