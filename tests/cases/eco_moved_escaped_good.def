VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN becrux_tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 46 ;
- lanes\[3\].lane_unit.copy\[0\].key\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
- lanes\[3\].lane_unit.copy\[0\].key\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
- lanes\[3\].lane_unit.copy\[1\].key\[12\]$_DFF_P_ SDFHx2_ASAP7_75t_L + PLACED ( 3780 270 ) N ;
- lanes\[3\].lane_unit.bank.write_data\[40\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 270 ) N ;
- lanes\[3\].lane_unit.bank.write_data\[41\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7020 270 ) N ;
- lanes\[4\].lane_unit.copy\[0\].key\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 270 ) N ;
- spill.g_live\[12\].bits\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) FS ;
- spill.g_live\[12\].bits\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 540 ) FS ;
- valid_array.column\[1005\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 3780 540 ) FS ;
- valid_array.column\[1006\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 540 ) FS ;
- window_ctrl.follow\[156\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 7020 540 ) FS ;
- window_ctrl.next_pointer\[240\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 540 ) FS ;
- window_ctrl.select_decode\[29\]$_SDFF_PN0_ SDFHx4_ASAP7_75t_L + PLACED ( 540 810 ) N ;
- probe_ctrl.stream_cursor\[26\]$_SDFFCE_PN0P_ SDFHx1_ASAP7_75t_L + PLACED ( 2700 810 ) N ;
- csr.resume_cursor\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 810 ) N ;
- payload.bank\[0\].sram.write_data\[57\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5940 810 ) N ;
- _079450_ AND4x1_ASAP7_75t_L + PLACED ( 540 1080 ) FS ;
- _083099_ OA22x2_ASAP7_75t_L + PLACED ( 1350 1080 ) FS ;
- _086319_ OA211x2_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
- _089836_ OA21x2_ASAP7_75t_L + PLACED ( 2970 1080 ) FS ;
- _093483_ NAND2x1_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
- _096957_ INVx2_ASAP7_75t_L + PLACED ( 4590 1080 ) FS ;
- _100553_ AND4x1_ASAP7_75t_L + PLACED ( 5400 1080 ) FS ;
- _104052_ OAI22x1_ASAP7_75t_L + PLACED ( 6210 1080 ) FS ;
- _107543_ OA211x2_ASAP7_75t_L + PLACED ( 7020 1080 ) FS ;
- _111079_ AO21x1_ASAP7_75t_L + PLACED ( 7830 1080 ) FS ;
- _114552_ AO21x1_ASAP7_75t_L + PLACED ( 8640 1080 ) FS ;
- _117972_ NAND2x1_ASAP7_75t_L + PLACED ( 9450 1080 ) FS ;
- _121536_ OA211x2_ASAP7_75t_L + PLACED ( 540 1350 ) N ;
- _124890_ OAI21x1_ASAP7_75t_L + PLACED ( 1350 1350 ) N ;
- _128500_ AND3x1_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
- _131832_ AND2x2_ASAP7_75t_L + PLACED ( 2970 1350 ) N ;
- _134937_ AND4x1_ASAP7_75t_L + PLACED ( 3780 1350 ) N ;
- _138068_ AOI21x1_ASAP7_75t_L + PLACED ( 4590 1350 ) N ;
- hold31358 HB4xp67_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
- hold34374 HB4xp67_ASAP7_75t_R + PLACED ( 6210 1350 ) N ;
- place19168 BUFx5_ASAP7_75t_R + PLACED ( 7020 1350 ) N ;
- place22168 BUFx3_ASAP7_75t_R + PLACED ( 7830 1350 ) N ;
- place25168 BUFx3_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
- place28168 BUFx3_ASAP7_75t_R + PLACED ( 9450 1350 ) N ;
- hold36322 HB4xp67_ASAP7_75t_R + PLACED ( 1620 1620 ) FS ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) FS ;
- tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 0 810 ) N ;
- tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) FS ;
- tap_4 TAPCELL_ASAP7_75t_L + PLACED ( 0 1350 ) N ;
END COMPONENTS
END DESIGN
