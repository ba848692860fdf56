.equ FIELDS, 4800           # the rate case's 1,200 beats of four fields

reset:
    nextunit
unit:
    loop FIELDS, fields_end
fields_end:
    getu r1, 32
    unitend
    nextunit discard ; jump unit
