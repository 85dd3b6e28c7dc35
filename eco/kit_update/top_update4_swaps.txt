# The top's fourth update round (make cluster-update4), on cluster-update-13's sign-off parasitics:
# setup at SS: flow/lib/vt_whatif.tcl, VT_KIND max (logic to SLVT) and max_delay (delay cells one step down),
# from build/signoff/so_cu13, func SS;
# hold at SS and FF on slice 0's head registers behind spill_valid: by hand, the logic behind spill_valid
# one or two steps up (one AOI21 to the smaller drive) and the register to RVT
hold_eco23633 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23636 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23326 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23660 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23653 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold12888 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
hold_eco23589 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold13845 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
hold_eco23511 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold13863 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
hold_eco23482 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23649 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23629 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23632 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold13733 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
hold_eco23537 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23646 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23655 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23642 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold13891 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
hold_eco23480 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold12978 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
hold_eco23535 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold13915 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
hold_eco23568 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23616 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23627 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23572 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23620 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23622 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23644 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23619 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23645 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23654 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23656 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23319 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold13444 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
hold_eco23577 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23458 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold13977 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
hold_eco23489 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23643 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23637 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold13650 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
hold_eco23542 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold13857 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
hold_eco23501 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23634 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco22177 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23586 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23625 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
_2999_ AOI211x1_ASAP7_75t_R AOI211x1_ASAP7_75t_SL
place9973 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
place9972 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
place9971 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
hold_eco23618 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23658 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23639 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23635 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold_eco23621 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold13811 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
hold_eco23547 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
hold13168 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13169 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23285 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold13202 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13203 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23295 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold13895 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13896 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13463 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13464 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23304 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
input501 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold12889 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
input495 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold13846 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
input500 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold13864 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13306 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13307 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23289 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold12772 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12773 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23290 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold12976 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12977 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23281 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
input502 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold13734 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13053 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13054 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23299 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold13332 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13333 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23306 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold13046 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13047 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23300 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
input489 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold13892 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
input488 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold12979 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
input481 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold13916 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12713 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12714 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23269 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold12507 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12508 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23282 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold12784 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12785 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23270 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold13294 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13295 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23273 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold12780 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12781 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23286 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold12597 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12598 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23276 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold12770 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12771 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23291 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold13061 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13062 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23305 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold13837 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13838 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23308 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold12501 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12502 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
input514 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold13445 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13148 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
input856 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
input505 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold13978 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12467 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold12468 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23288 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold13490 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13491 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23294 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
input521 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold13651 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
input507 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold13858 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold14045 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold14046 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23287 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold13497 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13498 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23271 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold14205 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold14206 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23272 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold14017 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold14018 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23296 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold14115 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold14116 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23293 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold13747 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13748 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23292 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
hold13340 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13341 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold_eco23274 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
input506 HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
hold13812 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold22776 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
hold13785 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
input2431 HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL
u_slice0/_2752_ AOI21xp5_ASAP7_75t_SL AOI21xp5_ASAP7_75t_R
u_slice0/_2905_ AOI21x1_ASAP7_75t_SL AOI21xp5_ASAP7_75t_R
u_slice0/_2911_ NOR2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_R
u_slice0/_2912_ AOI21x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_R
u_slice0/_2889_ AOI21xp5_ASAP7_75t_SL AOI21xp5_ASAP7_75t_R
u_slice0/_2870_ AOI21xp5_ASAP7_75t_SL AOI21xp5_ASAP7_75t_R
u_slice0/_2873_ AOI21xp5_ASAP7_75t_SL AOI21xp5_ASAP7_75t_R
u_slice0/_2876_ AOI21xp5_ASAP7_75t_SL AOI21xp5_ASAP7_75t_R
u_slice0/_2880_ AOI21xp5_ASAP7_75t_SL AOI21xp5_ASAP7_75t_R
u_slice0/_2886_ AOI21xp5_ASAP7_75t_SL AOI21xp5_ASAP7_75t_R
u_slice0/_2745_ AOI21xp5_ASAP7_75t_SL AOI21xp5_ASAP7_75t_R
u_slice0/spill_valid$_SDFF_PN0_ SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_R
