Reference model bit error rate
==============================

This table was made by the command below, in 2.3 minutes on 8 processes.

::

    python3 model/ber_sweep.py

Each point decodes 256 bursts of 1,024 symbols (261,632 information bits) with the reset waveform table, a random carrier phase and a frequency error of 0.001 cycles a symbol. Eb/N0 takes the energy of the two samples of a symbol at amplitude 64 as Es, spreads it over the N - 2 information bits of the burst, and takes N0 as the noise variance of one complex sample. The same bursts are decoded at each iteration count. A rate shown as an upper limit had no bit error.

==========  ==========  ===================  ==========  ===================
Eb/N0 (dB)  BER, I = 1  Burst errors, I = 1  BER, I = 4  Burst errors, I = 4
==========  ==========  ===================  ==========  ===================
4           1.58e-01    256 of 256           3.77e-02    251 of 256
6           3.44e-02    256 of 256           2.94e-04    25 of 256
8           2.45e-03    167 of 256           < 3.8e-06   0 of 256
10          1.87e-04    24 of 256            < 3.8e-06   0 of 256
12          < 3.8e-06   0 of 256             < 3.8e-06   0 of 256
==========  ==========  ===================  ==========  ===================

The largest metric spreads over all bursts, against the bounds that the model asserts, are:

===================  ==============  =====
Metric               Largest spread  Bound
===================  ==============  =====
Forward metrics A    783             5,362
Backward metrics B   443             5,362
Forward candidates   707             8,038
Backward candidates  722             8,038
Decoder alpha        606             1,026
Decoder beta         531             1,026
Decoder candidates   860             1,534
===================  ==============  =====
