# compare points whose fan-in cone the change alters, from the plan
u_analysis.u_result_pack.largest_quotient[0]$_DFFE_PP_/D
u_analysis.u_result_pack.pending[22]$_DFFE_PP_/D
u_analysis.u_result_pack.pending[23]$_DFFE_PP_/D
u_analysis.u_result_pack.pending[24]$_DFFE_PP_/D
u_analysis.u_result_pack.pending[25]$_DFFE_PP_/D
u_analysis.u_result_pack.pending[26]$_DFFE_PP_/D
u_analysis.u_result_pack.pending[27]$_DFFE_PP_/D
u_analysis.u_result_pack.pending[28]$_DFFE_PP_/D
u_analysis.u_result_pack.pending_ratio_en$_DFFE_PP_/D
u_analysis.u_result_pack.total_quotient[0]$_DFFE_PP_/D
