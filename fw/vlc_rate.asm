.equ FIELDS, 28800          # the rate case's 4-bit codes in 900 beats

# Four index bits at the first level hold every code of up to four bits.
.tablefile rate ../tests/cases/vlc_rate/table.txt root=4

reset:
    .build
    nextunit
unit:
    loop FIELDS, fields_end
fields_end:
    vlc r1, rate
    unitend
    nextunit discard ; jump unit
