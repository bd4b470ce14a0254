R1 First synthesis of the full-size design
==========================================

The first synthesis of the whole block at full size, 16 candidate columns and all ten macros, ran on commit 97f2e23
at the SS corner with the locked clock period and registers kept.

=========================  ================
Figure                     Value
=========================  ================
Cells                      33,343
Flip-flops                 8,021
Clock gates                22
Adder cells                4,113
Buffers and inverters      8,082
Area with macros           16,525 um2
Macro area                 11,704 um2
SLVT share                 2.3% of cells
=========================  ================

The plan estimated about 45,000 cells with 7,000 flip-flops. The count is 26% lower and the flip-flops 15% higher; the
difference was not broken down by unit. The specification now gives the measured figures, and 16 columns are kept, as
the cycle table of the specification requires for 4K30.
