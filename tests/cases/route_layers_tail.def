# Written for scripts/check_route_layers.py: a DEF whose NETS section is whole but which stops before END DESIGN, which must fail as not read to its end.
VERSION 5.8 ;
DESIGN route_layers_case ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - pad_a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 0 0 ) N ;
END PINS
NETS 1 ;
    - a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) ( 5000 * ) Via2_YX
      NEW Metal3 ( 5000 2000 ) ( * 9000 ) Via3_XY
      NEW Metal4 ( 5000 9000 ) ( 8000 * ) Via4_YX
      NEW Metal5 ( 8000 9000 ) ( * 12000 )
      NEW Metal2 ( 1000 2000 ) RECT ( -100 -100 100 100 ) ;
END NETS
