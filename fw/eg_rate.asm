.equ FIELDS, 28160          # the rate case's 5-bit codes in 1,100 beats

reset:
    nextunit
unit:
    loop FIELDS, fields_end
fields_end:
    ue r1
    unitend
    nextunit discard ; jump unit
