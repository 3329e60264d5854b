# The placed layout with a second vid_out_valid pin on the west edge, which the floorplan
# check must refuse. It is read over the placed DEF.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tnr ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - vid_out_valid + NET vid_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 451080 ) N ;
END PINS
END DESIGN
