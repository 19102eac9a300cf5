Hypothesis slot count
=====================

The plan puts 50,000 placed cells at P = 4 and lets P go from 2 to 6 after the
first synthesis.
The full RTL was synthesized at the rate A clock for each P, from a copy of the
package with that P (``tools/p_sweep.sh``).
Areas include the eight SRAMs (5,616 um2).

===== ============ =========== ========== ====================
P     Cells        Registers   Area um2   Placed cells
===== ============ =========== ========== ====================
2     72,696       13,920      16,503     about 78,000
3     91,048       15,172      18,933     about 97,500
4     105,799      16,424      21,011     113,335 (placed)
5     122,345      17,676      23,268     about 131,000
6     138,046      18,928      25,500     about 148,000
===== ============ =========== ========== ====================

The P = 4 netlist was taken through placement, which gave 1.071 placed cells
per synthesized cell; the other placed counts use that factor.
Each slot costs about 16,300 cells, 1,250 registers and 2,250 um2, and the rest
of the design about 40,000 cells, of which the header decoder is about 19,000.
The plan's estimate of 7,000 to 8,000 um2 of standard cells at P = 4 was low by
a factor of two.

No P reaches 50,000 placed cells, and P = 2 is the nearest, so the design is
built at P = 2.
The acquisition bound is then ceil(16/2) + 1 = 9 superframes.
P = 2 also keeps the full sign-off run within the machine's 48 GB, which ran
out at 150,000 ASAP7 cells.
No function was cut or padded to approach the size.
