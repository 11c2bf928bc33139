# A net named as a cell, as the tree stage once named its SRAM trunk buffer
# and the buffer's output net alike: check_unique_names must fail.
[$second findITerm Y] connect [odb::dbNet_create $block u_second]
