VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 3 ;
    - u_west part_a + FIXED ( 2000 2000 ) N ;
    - u_east part_a + FIXED ( 42000 2000 ) FN ;
    - u_north part_a + FIXED ( 2000 18000 ) N ;
END COMPONENTS
END DESIGN
