# Router settings of every stage after placement

# Turn off the router's repairs against crosstalk, which no limit of the specification asks for
# Left on, they buffer the reset nets, the SRAM inputs and the wires over the SRAMs.
set_signoff_parts -noise_cures 0
