r03: first layouts of both levels
=================================

Both levels went through the layout scripts as first written, on the netlists of r01 (partition) and r02 (top),
with 4 threads (8 for placement).

The partition reached its final stage with no router violations: setup +41.8 ps, hold +8.6 ps, 74% utilization
after the tree, 2,375 hold buffers (about 2.7% of the area). Its core clock tree had 84 ps of skew against the
60 ps target, before the tree builder got its own skew bound.

The top did not close:

* Placement: setup -412 ps. The worst endpoints were ``scan_out`` (a chain's last flop far from the west edge,
  while func mode gives the scan ports 20% of the core period) and the merge (``u_queue.*`` to
  ``u_merge.issue_*``, -315 ps), whose queues the placer spread across the 450 um die at 38% utilization.
* Clock tree: hold -189.6 ps at the partitions' stream inputs. The partition's timing view counts its internal
  clock insertion (150 to 200 ps) into its input hold, while the top's budget counts from the ideal edge, since
  the sign-off helper leaves the partitions' registers out of the mean clock arrival. Repair started to buffer
  4,400 inputs and global routing overflowed.
* Detailed route: 3,342 violations at the pin edges of the table macros in the two eastern clusters.

What followed: the stitcher ends each top chain beside its scan-out pin, the merge band is guided to the centre,
hold repair is not applied to the stream inputs in the flow (flat timing checks them), and the macros' pins are
kept off the routing tracks (r04 found the cause in the partition).
