# Before the repair on the global routes of the top
# The router's repair also buffers nets into and over hardened blocks against switching
# neighbours, which no limit of the specification or of sign-off asks for. On the top's
# global routes that took 29,234 buffers and 21,239 resized cells for 123 slew violations;
# without it, 253 buffers and 210 resized cells cleared all of them. The setting is kept
# in the database, so the stages after it keep it too.
set_signoff_parts -noise_cures 0
