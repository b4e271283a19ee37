VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN io_ring_uniform ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 820000 ) ;
COMPONENTS 22 ;
    - IO_CORNER_SOUTH_WEST sg13g2_Corner + FIXED ( 70000 70000 ) N ;
    - IO_CORNER_SOUTH_EAST sg13g2_Corner + FIXED ( 570000 70000 ) FN ;
    - IO_CORNER_NORTH_EAST sg13g2_Corner + FIXED ( 570000 570000 ) S ;
    - IO_CORNER_NORTH_WEST sg13g2_Corner + FIXED ( 70000 570000 ) FS ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 250000 70000 ) N ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 330000 70000 ) N ;
    - u_pad_in_s0 sg13g2_IOPadIn + FIXED ( 410000 70000 ) N ;
    - u_pad_in_s1 sg13g2_IOPadIn + FIXED ( 490000 70000 ) N ;
    - u_pad_in_e0 sg13g2_IOPadIn + FIXED ( 570000 250000 ) W ;
    - u_pad_in_e1 sg13g2_IOPadIn + FIXED ( 570000 330000 ) W ;
    - u_pad_in_e2 sg13g2_IOPadIn + FIXED ( 570000 410000 ) W ;
    - u_pad_in_e3 sg13g2_IOPadIn + FIXED ( 570000 490000 ) W ;
    - u_pad_in_n0 sg13g2_IOPadIn + FIXED ( 250000 570000 ) FS ;
    - u_pad_in_n1 sg13g2_IOPadIn + FIXED ( 330000 570000 ) FS ;
    - u_pad_in_n2 sg13g2_IOPadIn + FIXED ( 410000 570000 ) FS ;
    - u_pad_sink sg13g2_IOPadOut16mA + FIXED ( 490000 570000 ) FS ;
    - u_pad_in_w0 sg13g2_IOPadIn + FIXED ( 70000 250000 ) FW ;
    - u_pad_in_w1 sg13g2_IOPadIn + FIXED ( 70000 330000 ) FW ;
    - u_pad_in_w2 sg13g2_IOPadIn + FIXED ( 70000 410000 ) FW ;
    - u_pad_in_w3 sg13g2_IOPadIn + FIXED ( 70000 490000 ) FW ;
    - IO_BOND_u_pad_iovdd_s0 bondpad_70x70 + FIXED ( 255000 0 ) N ;
    - IO_BOND_u_pad_iovss_s0 bondpad_70x70 + FIXED ( 335000 0 ) N ;
END COMPONENTS
END DESIGN
