# a register file turned on its side, an inverter in its keep-out, a host pin on the south edge,
# a pin on M8 and no supply straps: the floorplan check must fail on each of these
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 82160 22680 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1480 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_queue_ram.g_64x64.u_macro fakeregfile_64x64 + FIXED ( 10000 6000 ) W ;
    - u_status_inverter INVx1_ASAP7_75t_R + PLACED ( 39000 6210 ) N ;
END COMPONENTS
PINS 3 ;
    - hfi_arvalid + NET hfi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 20016 0 ) N ;
    - csr_irq + NET csr_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 12012 ) N ;
    - csr_arvalid + NET csr_arvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( 0 -40 ) ( 400 40 )
        + PLACED ( 0 8116 ) N ;
END PINS
NETS 3 ;
    - hfi_arvalid ( PIN hfi_arvalid ) ( u_status_inverter Y ) + USE SIGNAL ;
    - csr_arvalid ( PIN csr_arvalid ) ( u_status_inverter A ) + USE SIGNAL ;
    - csr_irq ( PIN csr_irq ) + USE SIGNAL ;
END NETS
END DESIGN
