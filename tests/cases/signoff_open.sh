#!/bin/sh
# stands in for the sign-off command: a run that ends open, with exit 0 as the command gives it
echo "SIGNOFF OPEN kura_bank (not signed off): 1 open"
exit 0
