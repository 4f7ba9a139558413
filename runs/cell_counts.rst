Cell counts and the outstanding reads
=====================================

We synthesized the partition with the flow's own synthesis step at each
accepted value of ``OUTSTANDING_READS``, with ``scripts/count_cells.sh``. The
counts include buffers and ties and exclude nothing. The area includes the
nine macros (3,927 um2).

=====================  ========  ============
OUTSTANDING_READS      Cells     Area (um2)
=====================  ========  ============
8                      38,064    9,080
16                     37,953    9,050
32                     37,953    9,050
=====================  ========  ============

The parameter moves the count by about 0.3%. Bursts are eight beats for every
value, and the 16 return buffer slots bound the reads in flight, so 32 builds
the same logic as 16, and 8 only narrows the outstanding count while its
smaller burst window costs about 3,000 cycles of dump time in the read path's
own test. We keep 16, the planned value and the smallest count.

No value comes near the plan's estimate of 21,000 cells. The partition is
about 1.8 times the estimate. The main holders of registers are the 64 start
offsets of the window unit (1,792 flops), the realigner's sample cache and
beat buffers, the read engine's settings and outstanding table, and the dump
output's two beat entries. We neither pad nor cut function to reach the
estimate. The outline follows the synthesized area instead
(``runs/snapbuf_part_outline.rst``), and the sign-off size check allows 1.5
times its 42,000-cell setting.
