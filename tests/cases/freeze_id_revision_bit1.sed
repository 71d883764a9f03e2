# Clears bit 1 of the ID revision; the ID read must fail.
s/32'h4C54_4D02;/32'h4C54_4D00;/
