# expect: has a shape on
# The change held to M2 and M3 after routing on M2 to M5
set allowed_layers {V1 M2 V2 M3}
