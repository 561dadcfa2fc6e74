# the bank has no lookup ports, so this group is empty
dict set groups lookup {inputs lookup_*}
