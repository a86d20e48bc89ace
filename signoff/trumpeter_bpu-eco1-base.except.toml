# Written by flow/eco1.tcl: the cells that late change 1 adds, removes or
# resizes on this outline, each with its reason. Fill is placed again
# around the new cells and is not listed.
#
# 56 added, 24 removed, 0 resized
#
# Added cells that no kept item counts:
#   eco1_cell_1: INVx1_ASAP7_75t_L, cone of u_config_sync.cfg\[11\]$_SDFFE_PP0P_
#   eco1_cell_10: AND2x2_ASAP7_75t_L, cone of u_l2_lookup.g_capture\[0\].stored\[0\]$_DFF_P_
#   eco1_cell_11: AND2x2_ASAP7_75t_L, cone of u_l2_lookup.g_capture\[0\].stored\[0\]$_DFF_P_
#   eco1_cell_12: AO32x1_ASAP7_75t_L, cone of u_l2_lookup.g_capture\[0\].stored\[0\]$_DFF_P_
#   eco1_cell_13: AO32x1_ASAP7_75t_L, cone of u_l2_lookup.g_capture\[1\].stored\[0\]$_DFF_P_
#   eco1_cell_14: AO32x1_ASAP7_75t_L, cone of u_l2_lookup.g_capture\[2\].stored\[0\]$_DFF_P_
#   eco1_cell_15: AO32x1_ASAP7_75t_L, cone of u_l2_lookup.g_capture\[3\].stored\[0\]$_DFF_P_
#   eco1_cell_16: AO32x1_ASAP7_75t_L, cone of u_l2_lookup.g_capture\[4\].stored\[0\]$_DFF_P_
#   eco1_cell_17: AO32x1_ASAP7_75t_L, cone of u_l2_lookup.g_capture\[5\].stored\[0\]$_DFF_P_
#   eco1_cell_18: AO32x1_ASAP7_75t_L, cone of u_l2_lookup.g_capture\[6\].stored\[0\]$_DFF_P_
#   eco1_cell_19: AO32x1_ASAP7_75t_L, cone of u_l2_lookup.g_capture\[7\].stored\[0\]$_DFF_P_
#   eco1_cell_2: INVx1_ASAP7_75t_L, cone of u_config_sync.cfg\[11\]$_SDFFE_PP0P_
#   eco1_cell_20: AO21x1_ASAP7_75t_L, cone of u_l2_way0.u_macro
#   eco1_cell_21: AND2x2_ASAP7_75t_L, cone of u_l2_way0.u_macro
#   eco1_cell_22: OR3x1_ASAP7_75t_L, cone of u_l2_way0.u_macro
#   eco1_cell_23: AND3x1_ASAP7_75t_L, cone of u_l2_way1.u_macro
#   eco1_cell_24: OR3x1_ASAP7_75t_L, cone of u_l2_way1.u_macro
#   eco1_cell_25: AND3x1_ASAP7_75t_L, cone of u_l2_way2.u_macro
#   eco1_cell_26: OR3x1_ASAP7_75t_L, cone of u_l2_way2.u_macro
#   eco1_cell_27: AND3x1_ASAP7_75t_L, cone of u_l2_way3.u_macro
#   eco1_cell_28: OR3x1_ASAP7_75t_L, cone of u_l2_way3.u_macro
#   eco1_cell_29: AND4x1_ASAP7_75t_L, cone of u_l2_way4.u_macro
#   eco1_cell_3: AO32x1_ASAP7_75t_L, cone of u_config_sync.cfg\[11\]$_SDFFE_PP0P_
#   eco1_cell_30: OR3x1_ASAP7_75t_L, cone of u_l2_way4.u_macro
#   eco1_cell_31: AND4x1_ASAP7_75t_L, cone of u_l2_way5.u_macro
#   eco1_cell_32: OR3x1_ASAP7_75t_L, cone of u_l2_way5.u_macro
#   eco1_cell_33: AND4x1_ASAP7_75t_L, cone of u_l2_way6.u_macro
#   eco1_cell_34: OR3x1_ASAP7_75t_L, cone of u_l2_way6.u_macro
#   eco1_cell_35: OR4x1_ASAP7_75t_L, cone of u_l2_way7.u_macro
#   eco1_cell_36: INVx1_ASAP7_75t_L, cone of u_l2_way7.u_macro
#   eco1_cell_37: OR3x1_ASAP7_75t_L, cone of u_l2_way7.u_macro
#   eco1_cell_38: INVx1_ASAP7_75t_L, cone of u_ring_node.ring_out\[2\]$_SDFF_PP0_
#   eco1_cell_39: INVx1_ASAP7_75t_L, cone of u_ring_node.ring_out\[2\]$_SDFF_PP0_
#   eco1_cell_4: OR3x1_ASAP7_75t_L, cone of u_config_sync.config_hold\[11\]$_DFFE_PP_
#   eco1_cell_40: OA332x1_ASAP7_75t_L, cone of u_ring_node.ring_out\[2\]$_SDFF_PP0_
#   eco1_cell_41: AO32x1_ASAP7_75t_L, cone of u_ring_node.ring_out\[2\]$_SDFF_PP0_
#   eco1_cell_42: INVx1_ASAP7_75t_L, cone of u_ring_node.ring_out\[2\]$_SDFF_PP0_
#   eco1_cell_43: AO32x1_ASAP7_75t_L, cone of u_ring_node.ring_out\[2\]$_SDFF_PP0_
#   eco1_cell_44: AO331x1_ASAP7_75t_L, cone of u_ring_node.ring_out\[2\]$_SDFF_PP0_
#   eco1_cell_45: AND2x2_ASAP7_75t_L, cone of u_ring_node.ring_out\[2\]$_SDFF_PP0_
#   eco1_cell_5: INVx1_ASAP7_75t_L, cone of u_config_sync.config_hold\[11\]$_DFFE_PP_
#   eco1_cell_6: OAI22x1_ASAP7_75t_L, cone of u_config_sync.config_hold\[11\]$_DFFE_PP_
#   eco1_cell_7: AO32x1_ASAP7_75t_L, cone of u_config_sync.config_hold\[11\]$_DFFE_PP_
#   eco1_cell_8: INVx1_ASAP7_75t_L, cone of u_l2_lookup.a_disable$_DFFE_PP_
#   eco1_cell_9: AO32x1_ASAP7_75t_L, cone of u_l2_lookup.a_disable$_DFFE_PP_
#   hold16633: HB3xp67_ASAP7_75t_L, added by timing repair
#   hold16634: HB3xp67_ASAP7_75t_L, added by timing repair
#   hold16635: HB1xp67_ASAP7_75t_L, added by timing repair
#   hold16636: HB1xp67_ASAP7_75t_L, added by timing repair
#   hold16637: HB1xp67_ASAP7_75t_L, added by timing repair
#   hold16638: HB1xp67_ASAP7_75t_L, added by timing repair

[frozen]
except = [
  "_28994_",  # OR3x1_ASAP7_75t_L removed, drives nothing after the patch
  "_29298_",  # NAND2x1_ASAP7_75t_L removed, drives nothing after the patch
  "_29447_",  # OR3x1_ASAP7_75t_L removed, drives nothing after the patch
  "_29598_",  # NAND2x1_ASAP7_75t_L removed, drives nothing after the patch
  "_29747_",  # OR3x2_ASAP7_75t_L removed, drives nothing after the patch
  "_29899_",  # NAND2x1_ASAP7_75t_L removed, drives nothing after the patch
  "_30048_",  # OR2x2_ASAP7_75t_L removed, drives nothing after the patch
  "_30198_",  # OR3x1_ASAP7_75t_L removed, drives nothing after the patch
  "_30643_",  # INVx1_ASAP7_75t_L removed, drives nothing after the patch
  "_30644_",  # XOR2x2_ASAP7_75t_L removed, drives nothing after the patch
  "_30650_",  # AO21x1_ASAP7_75t_L removed, drives nothing after the patch
  "_30651_",  # OA331x1_ASAP7_75t_L removed, drives nothing after the patch
  "_30652_",  # OA332x1_ASAP7_75t_L removed, drives nothing after the patch
  "_30654_",  # NOR2x1_ASAP7_75t_L removed, drives nothing after the patch
  "_32915_",  # AO32x1_ASAP7_75t_L removed, drives nothing after the patch
  "_32981_",  # AO32x1_ASAP7_75t_L removed, drives nothing after the patch
  "_33045_",  # AO32x1_ASAP7_75t_L removed, drives nothing after the patch
  "_33109_",  # AO32x1_ASAP7_75t_L removed, drives nothing after the patch
  "_33173_",  # AO32x1_ASAP7_75t_L removed, drives nothing after the patch
  "_33237_",  # AO32x1_ASAP7_75t_L removed, drives nothing after the patch
  "_33301_",  # AO32x1_ASAP7_75t_L removed, drives nothing after the patch
  "_33365_",  # AO32x1_ASAP7_75t_L removed, drives nothing after the patch
  "rebuffer4765",  # INVx1_ASAP7_75t_L removed, drives nothing after the patch
  "rebuffer5935",  # HB1xp67_ASAP7_75t_L removed, drives nothing after the patch
  "u_config_sync.cfg\\[11\\]$_SDFFE_PP0P_",  # added SDFHx1_ASAP7_75t_L, new register of the change, a scan flop
  "u_config_sync.config_hold\\[11\\]$_DFFE_PP_",  # added SDFHx1_ASAP7_75t_L, new register of the change, a scan flop
  "u_l2_lookup.a_disable$_DFFE_PP_",  # added SDFHx1_ASAP7_75t_L, new register of the change, a scan flop
  "u_l2_lookup.b_disable$_DFF_P_",  # added SDFHx1_ASAP7_75t_L, new register of the change, a scan flop
  "u_ring_node.registers\\[11\\]$_SDFFE_PP0P_",  # added SDFHx1_ASAP7_75t_L, new register of the change, a scan flop
]
