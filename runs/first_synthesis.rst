First synthesis of the whole chip
=================================

``make synth`` at two lanes, three contexts a lane, ABC with its area script,
before buffer removal. Lines from ``synth_stat.txt``::

    373659 design
    140519 mwf_lane_store          (each of two)
      5792 mwf_reciprocal
      5530 mwf_lane_mac
      4396 mwf_spi_regs
      3162 mwf_link_rx
    Chip area for top module '\mwf_chip': 7236226.977592

Of the 373,659 cells, 152,132 are ABC buffers and 65 are pads, so about 221,000
are logic, against a planned 33,000 and a ceiling of 99,000 (1.5 times the
locked 66,000). Each lane's working store is 5,760 flip-flops with seven read
ports, about 67,000 logic cells, because a store entry has three private
copies, one for each bin in flight.

Decision
--------

LANES = 1, which comes nearest the planned size, and the store becomes one
shared file with addresses rotated per bin, allocated by the schedule
generator, since most values live for far less than the 288 steps of a bin. The
two-lane figure is kept here as the reason for the lane count. One lane gives
``bin_cycles`` 96.0 and a latency of 82.6 µs in ``test=workload``, within both
goals.
