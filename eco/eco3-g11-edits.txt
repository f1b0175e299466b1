remove remap36217 AND2x2_ASAP7_75t_SL
add config_load AND2x2_ASAP7_75t_R {A {net _10074_ _26352_ Y AND2x2_ASAP7_75t_R {}} B {net fab_rst_n {} fab_rst_n {} {}} Y {new config_load}}
add config_req INVx1_ASAP7_75t_R {A {net _08585_ {u_cfg_cdc.config_req$_SDFFE_PP0P_} QN DFFHQNx1_ASAP7_75t_R {}} Y {new config_req}}
add config_req_next OA21x2_ASAP7_75t_R {A1 {net fab_rst_n {} fab_rst_n {} {}} A2 {new config_req} B {net _10073_ _26351_ Y AND2x2_ASAP7_75t_R {}} Y {new config_req_next}}
connect {u_cfg_cdc.u_config_hold_gate.u_icg} ENA {new config_load}
connect _41263_ A {new config_load}
connect {u_cfg_cdc.config_req$_SDFFE_PP0P_} D {new config_req_next}
add fab_rst_stage1_next NOR2x1_ASAP7_75t_R {A {net _08522_ {u_cfg_cdc.gpu_rst_n$_DFF_P_} QN DFFHQNx1_ASAP7_75t_R {}} B {net _08554_ {u_cfg_cdc.fab_rst_n$_DFF_P_} QN DFFHQNx2_ASAP7_75t_R {}} Y {new fab_rst_stage1_next}}
add {u_cfg_cdc.u_fab_rst_sync.stage1$_SDFF_PP0_} DFFHQNx1_ASAP7_75t_R {CLK {net gpu_clk {} gpu_clk {} {}} D {new fab_rst_stage1_next} QN {new fab_rst_stage1_n}}
add fab_rst_gpu_next NOR2x1_ASAP7_75t_R {A {net _08522_ {u_cfg_cdc.gpu_rst_n$_DFF_P_} QN DFFHQNx1_ASAP7_75t_R {}} B {new fab_rst_stage1_n} Y {new fab_rst_gpu_next}}
add {u_cfg_cdc.u_fab_rst_sync.q$_SDFF_PP0_} DFFHQNx1_ASAP7_75t_R {CLK {net gpu_clk {} gpu_clk {} {}} D {new fab_rst_gpu_next} QN {new fab_rst_gpu}}
add config_current_next AOI211x1_ASAP7_75t_R {A1 {new config_current_n} A2 {net _10070_ _26348_ Y NAND2x1_ASAP7_75t_R {}} B {net _08522_ {u_cfg_cdc.gpu_rst_n$_DFF_P_} QN DFFHQNx1_ASAP7_75t_R {}} C {new fab_rst_gpu} Y {new config_current_next}}
add {u_cfg_cdc.config_current$_SDFFE_PP0P_} DFFHQNx1_ASAP7_75t_R {CLK {net gpu_clk {} gpu_clk {} {}} D {new config_current_next} QN {new config_current_n}}
add config_current INVx1_ASAP7_75t_R {A {new config_current_n} Y {new config_current}}
add bin_tile_ready_next AND3x2_ASAP7_75t_SL {A {net net31970 remap36216 Y AND2x2_ASAP7_75t_L {}} B {net _25159_ _41249_ Y INVx2_ASAP7_75t_SL {}} C {new config_current} Y {net _25163_ remap36217 Y AND2x2_ASAP7_75t_SL {}}}
