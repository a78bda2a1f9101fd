VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedup_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 140000 ) ;
COMPONENTS 5 ;
    - u_port0 dedup_port + FIXED ( 6480 2160 ) N ;
    - u_port1 dedup_port + FIXED ( 119352 2160 ) N ;
    - u_lookup.g_bank\[0\].u_bank.g_way\[1\].u_way.u_macro fakeregfile_128x64 + FIXED ( 54000 100000 ) N ;
    - u_lookup.g_bank\[1\].u_bank.g_way\[1\].u_way.u_macro fakeregfile_128x64 + FIXED ( 40000 100000 ) N ;
    - u_lookup.g_bank\[2\].u_bank.g_way\[0\].u_way.u_macro fakeregfile_128x64 + FIXED ( 1000 100000 ) FN ;
END COMPONENTS
END DESIGN
