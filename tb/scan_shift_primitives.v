// Flop and latch tables behind the cell models of the scan shift check.
`timescale 1ns/10ps

primitive scan_shift_flop (q, clock, clear, preset, next);
  output q;
  reg q;
  input clock, clear, preset, next;

  table
  // clock clear preset next : q : q+
       ?     1     0     ?  : ? : 0 ;
       ?     0     1     ?  : ? : 1 ;
       ?     1     1     ?  : ? : x ;
       ?     1     x     ?  : ? : x ;
       ?     x     1     ?  : ? : x ;
       ?     x     x     ?  : ? : x ;
       ?     x     0     ?  : 0 : 0 ;
       ?     x     0     ?  : 1 : x ;
       ?     x     0     ?  : x : x ;
       ?     0     x     ?  : 1 : 1 ;
       ?     0     x     ?  : 0 : x ;
       ?     0     x     ?  : x : x ;
     (01)    0     0     0  : ? : 0 ;
     (01)    0     0     1  : ? : 1 ;
     (01)    0     0     x  : ? : x ;
     (0x)    0     0     ?  : ? : x ;
     (x1)    0     0     ?  : ? : x ;
     (?0)    0     0     ?  : ? : - ;
     (1x)    0     0     ?  : ? : - ;
       ?   (?0)    0     ?  : ? : - ;
       ?     0   (?0)    ?  : ? : - ;
       ?     0     0     *  : ? : - ;
  endtable
endprimitive

primitive scan_shift_latch (q, enable, clear, data);
  output q;
  reg q;
  input enable, clear, data;

  table
  // enable clear data : q : q+
        ?     1    ?   : ? : 0 ;
        1     0    0   : ? : 0 ;
        1     0    1   : ? : 1 ;
        1     0    x   : ? : x ;
        0     0    ?   : ? : - ;
        x     0    0   : 0 : 0 ;
        x     0    1   : 1 : 1 ;
        x     0    0   : 1 : x ;
        x     0    1   : 0 : x ;
        x     0    0   : x : x ;
        x     0    1   : x : x ;
        x     0    x   : ? : x ;
        0     x    ?   : 0 : 0 ;
        0     x    ?   : 1 : x ;
        0     x    ?   : x : x ;
        1     x    0   : ? : 0 ;
        1     x    1   : ? : x ;
        1     x    x   : ? : x ;
        x     x    ?   : ? : x ;
  endtable
endprimitive
