# -----------------------------------------------------------------------------
# swapped_pins.sed
# Swaps the places of the first two stub pins
# -----------------------------------------------------------------------------

# Fails with: west edge: 129 pins, 129 in doc/pin_order.rst, first difference at position 1
# Fails with: PIN ORDER MISMATCH: 1 of 4 edges differ
s/^    - stub_ch0\[0\] + NET stub_ch0\[0\] /    - SWAPPED_PIN + NET SWAPPED_PIN /
s/^    - stub_ch0\[1\] + NET stub_ch0\[1\] /    - stub_ch0[0] + NET stub_ch0[0] /
s/^    - SWAPPED_PIN + NET SWAPPED_PIN /    - stub_ch0[1] + NET stub_ch0[1] /
