# Swaps pix_in_valid and pix_in_sof in the PINS section of a placed DEF; the floorplan check must fail on the north pin order.
/^PINS/,/^END PINS/{
s/^    - pix_in_valid + NET pix_in_valid /    - SWAPPED + NET SWAPPED /
s/^    - pix_in_sof + NET pix_in_sof /    - pix_in_valid + NET pix_in_valid /
s/^    - SWAPPED + NET SWAPPED /    - pix_in_sof + NET pix_in_sof /
}
