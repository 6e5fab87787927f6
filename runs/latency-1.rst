latency-1: the latency table against the bench
==============================================

``make check-latency`` on the bench logs of run bench-2 (RTL of commit 1349405), which hold
107 candidate lines, against ``doc/latency_table.rst`` as ``model/schedule.py`` writes it
for that RTL:

.. code-block:: text

   equal    full decode E = 432: ... decode_first table 911, bench [911]
   equal    full decode E = 432, latency: ... latency_first table 1037, bench [1037]
   equal    first decode with its checkpoint stall: E = 864, A1 = 132, A2 = 140, decode_first table 988, bench [988]
   equal    resumed decode: E = 432, A1 = 129, A2 = 131, decode_second table 741, bench [741]
   PASS  latency_table: 4 listed figures equal the bench, 90 decoded candidates inside their rows,
         17 invalid candidates at 43 and 44 cycles, 9 listed figures unchecked

Of the 13 worst-case figures that the table lists, 4 were simulated and equal their rows.
The other 9 were not run by the bench (the full decodes at E = 864 and 1728 with equal
sizes, the worst second-result latency and its first result) or are not visible at the
ports (the checkpoint stall and the decoder cycles per candidate). Every one of the 90
decoded candidates, which cover each N and mode, lies inside the decode and latency range of
its row, and the bench itself checks each latency against the model's figure for that
descriptor. The failing case ``make check-latency-fails`` was brought to the new table: a
bench line one cycle below the table's 911 now fails with three problems.
