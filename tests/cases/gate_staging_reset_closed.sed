# Drops the reset term of the solver's staging-word gate, so the gate stays closed while the core reset is asserted; the reset check of the gates must fail.
s/\.enable\( *\)(write_tag\.store | !rst_n),/.enable\1(write_tag.store | 1'b0),/
