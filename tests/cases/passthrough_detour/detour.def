# Two pass-through bits on r10's bank row: bit 0 crosses over the banks on M6, bit 1 runs north of the row.
# scripts/check_passthrough.py must report bit 1 and fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tenon_cwf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 189432 135270 ) ;
COMPONENTS 14 ;
    - u_bank_pair_0.g_buffer\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 7836 63120 ) FN ;
    - u_bank_pair_0.g_buffer\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 34556 63120 ) N ;
    - u_bank_pair_1.g_buffer\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 51276 63120 ) FN ;
    - u_bank_pair_1.g_buffer\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 77996 63120 ) N ;
    - u_bank_pair_2.g_buffer\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 94716 63120 ) FN ;
    - u_bank_pair_2.g_buffer\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 121436 63120 ) N ;
    - u_bank_pair_3.g_buffer\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 138156 63120 ) FN ;
    - u_bank_pair_3.g_buffer\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 164876 63120 ) N ;
    - west_0 SDFHx1_ASAP7_75t_L + PLACED ( 2376 80000 ) N ;
    - east_0 SDFHx1_ASAP7_75t_L + PLACED ( 184000 80000 ) N ;
    - invert_0 INVx1_ASAP7_75t_R + PLACED ( 183000 80000 ) N ;
    - west_1 SDFHx1_ASAP7_75t_L + PLACED ( 2376 90000 ) N ;
    - east_1 SDFHx1_ASAP7_75t_L + PLACED ( 184000 90000 ) N ;
    - invert_1 INVx1_ASAP7_75t_R + PLACED ( 183000 90000 ) N ;
END COMPONENTS
NETS 8 ;
    - pt_in_data[0] ( PIN pt_in_data[0] ) ( west_0 D ) + USE SIGNAL
      + ROUTED M4 ( 42 80000 ) ( 2500 * )
      NEW M2 ( 2500 80000 ) VIA23 ;
    - mid_0 ( west_0 QN ) ( invert_0 A ) + USE SIGNAL
      + ROUTED M6 ( 4000 80000 ) ( 183100 * )
      NEW M5 ( 4000 80000 ) VIA56 ;
    - inverted_0 ( invert_0 Y ) ( east_0 D ) + USE SIGNAL
      + ROUTED M2 ( 183300 80000 ) ( 184300 * ) ;
    - pt_out_data[0] ( PIN pt_out_data[0] ) ( east_0 QN ) + USE SIGNAL
      + ROUTED M4 ( 185500 80000 ) ( 189390 * ) ;
    - pt_in_data[1] ( PIN pt_in_data[1] ) ( west_1 D ) + USE SIGNAL
      + ROUTED M4 ( 42 90000 ) ( 2500 * )
      NEW M2 ( 2500 90000 ) VIA23 ;
    - mid_1 ( west_1 QN ) ( invert_1 A ) + USE SIGNAL
      + ROUTED M5 ( 4000 90000 ) ( * 112000 )
      NEW M6 ( 4000 112000 ) ( 183100 * )
      NEW M5 ( 183100 112000 ) ( * 90000 )
      NEW M5 ( 4000 90000 ) VIA56 ;
    - inverted_1 ( invert_1 Y ) ( east_1 D ) + USE SIGNAL
      + ROUTED M2 ( 183300 90000 ) ( 184300 * ) ;
    - pt_out_data[1] ( PIN pt_out_data[1] ) ( east_1 QN ) + USE SIGNAL
      + ROUTED M4 ( 185500 90000 ) ( 189390 * ) ;
END NETS
END DESIGN
