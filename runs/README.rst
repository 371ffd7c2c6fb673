Runs
====

Waratah-RTU is built at full size at two levels, the slice (``rtu_slice``, placed eight times) and the top (``rtu_top``).
This table holds every run so far, one row a level, and each run that decided something has a short record beside it.
Timing is at the slow corner with ideal clocks on placed wires until the clock tree is built.
Area is the die.

======================  =========  ==================  ========  ========  =======  ========  =======  =============
Run                     Level      Stage reached       WNS (ps)  TNS (ps)  Hold     Overflow  DRC      Area (um)
======================  =========  ==================  ========  ========  =======  ========  =======  =============
`First placement`_      rtu_slice  detailed placement  +9.4      0.0       not run  not run   not run  100.4 x 198.7
`First placement`_      rtu_top    detailed placement  -28.3     -499.0    not run  not run   not run  600.9 x 462.2
X0 on every slice link  rtu_top    detailed placement  +27.7     0.0       not run  not run   not run  600.9 x 462.2
`Sizing`_ at 8, 10, 12  both       synthesis           not run   not run   not run  not run   not run  not run
12 descriptors          rtu_slice  detailed placement  +22.9     0.0       not run  not run   not run  112.0 x 198.7
12 descriptors          rtu_top    detailed placement  +11.2     0.0       not run  not run   not run  600.9 x 462.2
======================  =========  ==================  ========  ========  =======  ========  =======  =============

The X0 row is the fix that followed the first placement and is described in its record.
The rows at 12 descriptors are the first placement after the sizing choice, from a clean checkout through the CI target, with the scan flops swapped in and the chains not yet stitched.
The slice then holds 31,474 cells and the top 97,160, so the unit as placed holds 348,952 cells and 80 SRAMs.
Hold, global routing overflow and DRC are not run until the clock tree and routing stages exist.

.. _First placement: placement_first.rst
.. _Sizing: sizing.rst
