Job processing and number formats
=================================

Every slice of a job runs the same steps on its own four antennas, and the top combines the slices' statistics after each pass. A job runs up to three detection passes. Pass 1 correlates the received REs. Each later pass first subtracts the users that the previous pass detected from the residual and correlates what is left. A pass that detects no user ends the job, since a further pass would see the same residual.

All arithmetic is in two's complement integers. ``>>>`` is an arithmetic shift right (rounding towards minus infinity), ``sat16`` limits a value to -32768 to 32767, and ``round_s(x)`` is ``(x + 2^(s-1)) >>> s``. Sums are exact unless a rounding is written. The reference model in ``model/`` follows this page bit for bit.

Symbols, covers and candidates
------------------------------

A job has n symbols, numbered j = 0 to n-1 from ``first_symbol``. In format 0 every symbol is a reference symbol, so n_R = n and n_D = 0, and only cover 0 exists (n_cov = 1). In format 1 the even job symbols carry DMRS and the odd ones data, so n_R = ceil(n/2), n_D = floor(n/2) and n_cov = n_D. Reference symbol r is job symbol r (format 0) or 2r (format 1), and data symbol d is job symbol 2d+1.

Candidate c = 7m + i names cyclic shift m (0 to 11) and cover i (0 to n_cov-1). Other indices are never produced.

The cover w_i(t) of length N, for position t, is exp(j 2 pi phi / N) with phi = i t mod N, except for N = 4, where phi (in quarter turns) is 0 for i = 0, 2t mod 4 for i = 1, 0, 0, 2, 2 for i = 2 and 0, 2, 2, 0 for i = 3 (TS 38.211, Table 6.3.2.4.1-2). Reference symbols use length n_R and data symbols length n_D.

Constants
---------

Each constant pair is (round(2048 cos), round(2048 sin)), rounding halves up.

* Twiddles T[q], q = 0 to 11, angle 2 pi q / 12: C = 2048, 1774, 1024, 0, -1024, -1774, -2048, -1774, -1024, 0, 1024, 1774 and S = 0, 1024, 1774, 2048, 1774, 1024, 0, -1024, -1774, -2048, -1774, -1024.
* Phase table P[q], q = 0 to 23, angle 2 pi q / 24: C = 2048, 1978, 1774, 1448, 1024, 530, 0, -530, -1024, -1448, -1774, -1978, -2048, -1978, -1774, -1448, -1024, -530, 0, 530, 1024, 1448, 1774, 1978, and S is C delayed by six entries (S[q] = C[(q + 18) mod 24]).
* Cover values W_N[phi], angle 2 pi phi / N: N = 1: (2048, 0). N = 2: (2048, 0), (-2048, 0). N = 3: (2048, 0), (-1024, 1774), (-1024, -1774). N = 4: (2048, 0), (0, 2048), (-2048, 0), (0, -2048). N = 5: (2048, 0), (633, 1948), (-1657, 1204), (-1657, -1204), (633, -1948). N = 6: (2048, 0), (1024, 1774), (-1024, 1774), (-2048, 0), (-1024, -1774), (1024, -1774). N = 7: (2048, 0), (1277, 1601), (-456, 1997), (-1845, 889), (-1845, -889), (-456, -1997), (1277, -1601).
* Estimate scale K[N] = round(2^14 x 16 / (12 sqrt(2) N)) for N = 1 to 7: 15447, 7723, 5149, 3862, 3089, 2574, 2207.
* Base sequence phase codes phi_u(k) from TS 38.211, Table 5.2.2.2-2, listed at the end of this page.

Correlation
-----------

For job symbol j, subcarrier k and antenna a, the residual RE y = (yI, yQ) is first derotated by the base sequence, which multiplies it by (cr + j ci) = sqrt(2) exp(-j pi phi_u(k) / 4):

.. list-table::
   :header-rows: 1

   * - phi_u(k)
     - 1
     - -1
     - 3
     - -3
   * - (cr, ci)
     - (1, -1)
     - (1, 1)
     - (-1, -1)
     - (-1, 1)

zI = cr yI - ci yQ and zQ = ci yI + cr yQ (17 bits). The 12-point DFT over the subcarriers of one symbol and antenna gives bin b = 0 to 11 with q = b k mod 12:

* accI = sum over k of (zI C[q] + zQ S[q]), accQ = sum over k of (zQ C[q] - zI S[q]), exact (32 bits);
* Z[j][b][a] = (sat16(round_15(accI)), sat16(round_15(accQ))).

A user of shift m whose channel is h appears in bin b = (m + o_j) mod 12 with Z close to 1.06 h, where o_j is the job symbol's cyclic-shift offset from ``job_data``.

Despreading
-----------

For shift m, the reference bins are ZR[r] = Z[j_r][(m + o_(j_r)) mod 12] and the data bins ZD[d] = Z[j_d][(m + o_(j_d)) mod 12]. For each cover i < n_cov, antenna a, and with (WC, WS) = W_N[phi] of the cover value at each position:

* SR = (round_11(sum over r of (ZR_I WC + ZR_Q WS)), round_11(sum over r of (ZR_Q WC - ZR_I WS))), the conjugate cover over the reference symbols, N = n_R;
* SD likewise over the data symbols with N = n_D, and zero in format 0.

SR and SD fit in 20 bits.

Statistics
----------

With SRt = SR >>> 5 and SDt = SD >>> 5 (each part, 16 bits), a slice's statistic of candidate c is

* E = sum over a of (SRt_I^2 + SRt_Q^2 + SDt_I^2 + SDt_Q^2), unsigned, 32 bits;
* M_I = sum over a of (SRt_I SDt_I + SRt_Q SDt_Q) and M_Q = sum over a of (SRt_I SDt_Q - SRt_Q SDt_I), signed, 32 bits.

A slice sends its statistics in candidate order (m from 0 to 11, and i from 0 to n_cov-1 within each m), 12 n_cov words a pass.

Channel estimates
-----------------

The estimate of candidate c on antenna a is H = (sat16(round_14(SR_I K[n_R])), sat16(round_14(SR_Q K[n_R]))), close to the channel h in input units. The estimate store keeps it for the cancellation of the next pass.

Combining, noise and threshold
------------------------------

The top sums E, M_I and M_Q of candidate c over the job's slices (four for a 16-antenna job, eight for a 32-antenna job) into E_c (35 bits, unsigned) and M_c (35 bits, signed). A is the job's antenna count (16 or 32).

The running noise estimate nu is kept per antenna and per despread symbol, so that it holds across jobs of any antenna and symbol count. It is zero after a core reset. Job J uses nu_J = max(nu, F_J), where F_J is the noise floor copied with its descriptor, and nu holds every update of the jobs before J. The threshold of job J is T_J = t_J A n nu_J, with t_J the copied ``THRESHOLD``, and candidate c passes it when 16 E_c > T_J.

In pass 1, the unnamed candidates (mask bit clear; format 0 uses bit 7m) are summed: S_u = sum of E_c and N_u their count. If N_u >= 8, the job computes nu_job = floor(S_u / (N_u A n)) and, at its end-of-job word, unless its ``power_lost`` flag is set, updates nu to nu_J + ((nu_job - nu_J) >>> 3). ``noise_updated`` in the end-of-job word reports the update.

Ranking and decisions
---------------------

In each pass, a candidate is eligible when it is named, was not detected in an earlier pass of the job, and passes the threshold. The pass detects the (at most) four eligible candidates of largest E_c, at equal E_c the lower index first, and reports them in that order.

A format 1 user's bits come from M_c. With two bits, b0 = 1 when M_I < 0 and b1 = 1 when M_Q < 0. With one bit, b0 = 1 when M_I + M_Q < 0. The data phase in 24ths of a turn follows the constellation point ((1 - 2 b0) + j (1 - 2 b1)) / sqrt(2), with b1 = b0 for one bit: 3 for 00, 21 for 01, 9 for 10 and 15 for 11.

A format 0 detection of shift m takes its owner from the payload types: for d = 0 to 11 in order, m0 = (m - d) mod 12, and the first m0 whose type lists d gives the bits and SR of the interface's payload table. Without one, the word is marked ``unowned``. The data phase of a format 0 user is 0.

Cancellation
------------

A later pass cancels the U users of the previous pass, each with candidate (m_u, i_u), data phase e_u and estimate H_u[a], read from the estimate store before the pass overwrites it.

For job symbol j, the cover value of user u is w_(i_u) at the symbol's reference or data position, of length n_R or n_D (format 0: (2048, 0)), and

* G = (round_11(H_I WC - H_Q WS), round_11(H_I WS + H_Q WC)), 17 bits.

For subcarrier k, the phase index is q = (3 phi_u(k) + 2 ((m_u + o_j) k mod 12) + e) mod 24, with e = e_u on format 1 data symbols and 0 otherwise, and

* x = (G_I P_C[q] - G_Q P_S[q], G_I P_S[q] + G_Q P_C[q]), exact;
* X = (round_11(sum over u of x_I), round_11(sum over u of x_Q));
* the new residual is (sat16(yI - X_I), sat16(yQ - X_Q)).

The pass then correlates the new residual as in pass 1.

Base sequences
--------------

Phase codes phi_u(k) of TS 38.211, Table 5.2.2.2-2.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - u
     - phase codes for k = 0 to 11
   * - 0
     - -3 1 -3 -3 -3 3 -3 -1 1 1 1 -3
   * - 1
     - -3 3 1 -3 1 3 -1 -1 1 3 3 3
   * - 2
     - -3 3 3 1 -3 3 -1 1 3 -3 3 -3
   * - 3
     - -3 -3 -1 3 3 3 -3 3 -3 1 -1 -3
   * - 4
     - -3 -1 -1 1 3 1 1 -1 1 -1 -3 1
   * - 5
     - -3 -3 3 1 -3 -3 -3 -1 3 -1 1 3
   * - 6
     - 1 -1 3 -1 -1 -1 -3 -1 1 1 1 -3
   * - 7
     - -1 -3 3 -1 -3 -3 -3 -1 1 -1 1 -3
   * - 8
     - -3 -1 3 1 -3 -1 -3 3 1 3 3 1
   * - 9
     - -3 -1 -1 -3 -3 -1 -3 3 1 3 -1 -3
   * - 10
     - -3 3 -3 3 3 -3 -1 -1 3 3 1 -3
   * - 11
     - -3 -1 -3 -1 -1 -3 3 3 -1 -1 1 -3
   * - 12
     - -3 -1 3 -3 -3 -1 -3 1 -1 -3 3 3
   * - 13
     - -3 1 -1 -1 3 3 -3 -1 -1 -3 -1 -3
   * - 14
     - 1 3 -3 1 3 3 3 1 -1 1 -1 3
   * - 15
     - -3 1 3 -1 -1 -3 -3 -1 -1 3 1 -3
   * - 16
     - -1 -1 -1 -1 1 -3 -1 3 3 -1 -3 1
   * - 17
     - -1 1 1 -1 1 3 3 -1 -1 -3 1 -3
   * - 18
     - -3 1 3 3 -1 -1 -3 3 3 -3 3 -3
   * - 19
     - -3 -3 3 -3 -1 3 3 3 -1 -3 1 -3
   * - 20
     - 3 1 3 1 3 -3 -1 1 3 1 -1 -3
   * - 21
     - -3 3 1 3 -3 1 1 1 1 3 -3 3
   * - 22
     - -3 3 3 3 -1 -3 -3 -1 -3 1 3 -3
   * - 23
     - 3 -1 -3 3 -3 -1 3 3 3 -3 -1 -3
   * - 24
     - -3 -1 1 -3 1 3 3 3 -1 -3 3 3
   * - 25
     - -3 3 1 -1 3 3 -3 1 -1 1 -1 1
   * - 26
     - -1 1 3 -3 1 -1 1 -1 -1 -3 1 -1
   * - 27
     - -3 -3 3 3 3 -3 -1 1 -3 3 1 -3
   * - 28
     - 1 -1 3 1 1 -1 -1 -1 1 3 -3 1
   * - 29
     - -3 3 -3 3 -3 -3 3 -1 -1 1 3 -3
