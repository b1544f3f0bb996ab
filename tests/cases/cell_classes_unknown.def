# Bad layout for the class breakdown's self-test, with a probe buffer that no step of the flow names
# expect: unclassified: cells of cases in no class: 1

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ananas_trg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;

COMPONENTS 8 ;
    - _3182_ sg13g2_inv_2 + PLACED ( 10080 11340 ) N ;
    - u_fit.remainder_a_e1\[0\]$_DFF_PPN_ sg13g2_sdfrbpq_1 + PLACED ( 12000 11340 ) N ;
    - u_charge\[0\].u_buffer.u_sram.u_macro_21877 sg13g2_tielo + PLACED ( 30240 11340 ) N ;
    - rebuffer8120 sg13g2_buf_2 + PLACED ( 10080 15120 ) FS ;
    - clkbuf_leaf_12_clk sg13g2_buf_8 + PLACED ( 12960 15120 ) FS ;
    - hold16276 sg13g2_dlygate4sd3_1 + PLACED ( 20160 15120 ) FS ;
    - probe_0 sg13g2_buf_1 + PLACED ( 26880 15120 ) FS ;
    - FILLER_1_20 sg13g2_fill_2 + PLACED ( 29280 15120 ) FS ;
END COMPONENTS

END DESIGN
