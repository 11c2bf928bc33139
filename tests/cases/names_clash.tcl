# A second buffer's output net named as the buffer itself: check_unique_names
# must fail on it.
[$second findITerm Y] connect [odb::dbNet_create $block u_second]
