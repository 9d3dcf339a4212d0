# laypnr's repairs also cure nets that neighbours may disturb (resets, inputs of blocks, wires over
# hardened blocks), which no limit of the design asks for; at the top that was over 3,000 buffers.
# The setting is kept in the database, so later steps follow it.
set_signoff_parts -noise_cures 0
