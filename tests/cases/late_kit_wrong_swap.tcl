# Bad input for the late kit replacement check: AOI221 rebuilt with its C input on the AND-OR side
dict set decompositions AOI221 {{AO22x1 n1 {A1 A1 A2 A2 B1 B1 B2 C}} {NOR2x1 Y {A n1 B B2}}}
