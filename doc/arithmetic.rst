Modbury-SST arithmetic
======================

This document defines every number that the block computes, bit for bit. The
reference model in ``model/`` follows it exactly, and the RTL must give the
same results. Intermediate results are exact integers unless a step says
otherwise, so the order in which terms are added is free.

Notation
--------

* ``x >>> k`` is an arithmetic shift right by k bits, which rounds towards
  minus infinity. ``x << k`` is a shift left.
* ``sat_n(x)`` clamps x to the signed n-bit range, -2^(n-1) to 2^(n-1)-1.
* ``bitlen(x)`` for x >= 0 is the number of bits of x, with bitlen(0) = 0.
* Complex values have a real (I) and an imaginary (Q) part. A shift or a
  saturation of a complex value applies to each part. ``conj`` negates the
  imaginary part.
* Unless stated otherwise, complex multiplication is exact:
  (a + jb)(c + jd) = (ac - bd) + j(ad + bc).

Covariance
----------

A block is 64 accepted snapshots x(0) to x(63), each with 16 elements of 12-bit
I and Q. For every pair i <= j the covariance entry is

    R(i,j) = sum over t of x_i(t) conj(x_j(t))

with 32-bit I and Q. The sum cannot overflow, since each part is at most
64 x 2 x 2^22 = 2^29 in magnitude. The diagonal entries are real.

Entries are numbered in row-major order of the upper triangle, so entry n of
row i is n = off(i) + (j - i) with off(i) = 16i - i(i-1)/2. Lane k holds the 68
entries 68k to 68k+67 at local address n - 68k, and address bit 7 selects the
bank: even blocks write bank 0 and odd blocks bank 1.

At the end of each block the covariance unit also reports

    D = maximum over i of the real part of R(i,i)

which the tracker uses to scale the block.

Tracker
-------

The tracker keeps, between blocks:

* the published basis W (16 x 2) in Q1.14, 16-bit I and Q per element, so that
  16384 stands for 1.0;
* the published sums C (16 x 2), 32-bit I and Q;
* G: the real values g11 and g22 and the complex value g12, 32 bits each;
* the block exponent E, an integer from 0 to 63.

After initialization W = (e1, e2), that is W(0,1) = W(1,2) = 16384 and every
other element 0, and C, G and E are 0.

The update on block R with forgetting factor beta (unsigned Q0.16) and
determinant floor shift F runs in these steps.

Scale the block:

    s     = max(0, bitlen(D) - 20)
    E'    = max(s, E - 1)

Align the stored sums C and G to E'. With d = E' - E, each stored part v
becomes ``v >>> d`` when d >= 0 and ``sat_32(2v)`` when d = -1.

Gather. For each row i and column k, with R(i,j) = conj(R(j,i)) for i > j:

    T(i,k)  = sum over j of R(i,j) W(j,k)
    Tn(i,k) = T(i,k) >>> (14 + E')

Update the sums, each part separately:

    C'(i,k) = sat_32(((beta x C(i,k)) >>> 16) + Tn(i,k))

    A11 = sum over i of Re(conj(W(i,1)) Tn(i,1))
    A22 = sum over i of Re(conj(W(i,2)) Tn(i,2))
    A12 = sum over i of conj(W(i,1)) Tn(i,2)

    g11' = sat_32(((beta x g11) >>> 16) + (A11 >>> 14))
    g22' = sat_32(((beta x g22) >>> 16) + (A22 >>> 14))
    g12' = sat_32(((beta x g12) >>> 16) + (A12 >>> 14))

Here C, g11, g22 and g12 are the aligned values. W is the published basis
throughout the update.

Reduce G to 16 bits. With M the largest magnitude among g11', g22' and the two
parts of g12':

    sg  = max(0, bitlen(M) - 15)
    h11 = g11' >>> sg,  h22 = g22' >>> sg,  h12 = g12' >>> sg
    det = h11 h22 - Re(h12)^2 - Im(h12)^2

The determinant is low when det <= 0 or det < (h11 h22) >>> F.

Reciprocal. The divisor d is det when the determinant is not low. When it is
low, d is the larger of h11 and h22, taken from column k, where k = 2 when
h22 > h11 and k = 1 otherwise. When d > 0, with n = bitlen(d):

    m  = d >>> (n - 16)  if n >= 16,  else d << (16 - n)          (2^15 <= m < 2^16)
    y0 = SEED[(m >>> 10) & 31],  SEED[i] = floor(2^31 / (2^15 + 1024 i + 512))

followed by two Newton-Raphson steps, each

    t = (m y) >>> 15
    y = (y (2^17 - t)) >>> 16

so that y approximates 2^31 / m.

New basis. For each row i, with c1 = C'(i,1) and c2 = C'(i,2):

    num1 = c1 h22 - c2 conj(h12)
    num2 = c2 h11 - c1 h12

and for each part v of num1 and num2, with sh = n + 1 + sg:

    u = sat_24(v >>> (sh - 16))  if sh >= 16,  else sat_24(v << (16 - sh))
    w = sat_16((u y) >>> 16)

which gives W'(i,1) from num1 and W'(i,2) from num2. When the determinant is
low, the status flag ``det_low`` is set for this update, num_k = c_k, so that
column k becomes C'(:,k) divided by its own diagonal of G, and the other column
of W' is that column of (e1, e2). With one ray G has rank one, and this step
moves column k onto the ray while the restarted column keeps the basis two
dimensional. When d <= 0, W' = W.

Publish. At the block boundary that ends the next block, W' and C' become the
published basis and sums, G becomes (g11', g22', g12'), E becomes E', and the
resolver receives h11, h22, h12 and the exponent Eg = E' + sg. If the update
has not finished by that boundary, nothing is published, G and E keep their
values, the block is skipped and ``late`` is set.

Resolver
--------

The resolver works with the published W, h and Eg. The steering vector a of
bin b has 16 elements of 8-bit I and Q.

Projection of bin b:

    p_k = sum over i of conj(a_i) W(i,k)       k = 1, 2
    q_k = sat_16(p_k >>> 9)
    P   = min(2^31 - 1, Re(q1)^2 + Im(q1)^2 + Re(q2)^2 + Im(q2)^2)

Power averages, with ``af`` and ``as`` the fast and slow shifts:

    Pf(b) = Pf(b) + ((P - Pf(b)) >>> af)
    Ps(b) = Ps(b) + ((P - Ps(b)) >>> as)

Both start at 0 after initialization. A sweep sets both averages of a bin to
P (the rule above with af = as = 0) when it is an acquisition sweep or when
the previous sweep did not cover the bin, so that no bin is ranked by a value
from an earlier basis; a tracking sweep smooths the averages of the bins that
the previous sweep covered.

Sweeps. In acquisition the resolver sweeps bins 0 to 127 (the direct half) in
one block and bins 128 to 255 (the mirrored half) in the next, starting with
the direct half after initialization and after each loss of lock. When locked
it sweeps, each block, the direct window of 16 bins starting at
min(max(peak_d - 8, 0), 112) and then the mirrored window of 16 bins starting
at min(max(peak_m - 8, 128), 240). Bins are visited in ascending order. The
peaks start at peak_d = 0 and peak_m = 128.

Peaks. At the end of a sweep that covered direct bins, peak_d becomes the
first of those bins with the largest new Pf, and psd becomes the new Ps of
that bin. A sweep that covered mirrored bins sets peak_m in the same way. A
half that was not swept keeps its peak and psd.

Path powers. After the sweep, the resolver projects bins peak_d and peak_m
again with the same W, giving q(d) = (q1d, q2d) and q(m) = (q1m, q2m). These
projections do not change the averages. With

    b11 = conj(q1d),  b12 = conj(q1m),  b21 = conj(q2d),  b22 = conj(q2m)
    detB = b11 b22 - b12 b21
    DB   = Re(detB)^2 + Im(detB)^2

    Qd = h11 |b22|^2 + h22 |b12|^2 - 2 Re(b22 h12 conj(b12))
    Qm = h11 |b21|^2 + h22 |b11|^2 - 2 Re(b21 h12 conj(b11))

each path power is

    power = min(2^32 - 1, floor(Q x 2^(Eg + 22) / DB))   when Q > 0 and DB > 0, else 0

This is the diagonal of B^-1 G B^-H, the powers of the two rays seen through
the basis, in a fixed scale that does not depend on E.

The smoothed powers Sd and Sm start at 0 after initialization and follow

    S = S + ((power - S) >>> as)

The power split is 0 when Sd + Sm = 0, and otherwise
min(65535, floor(65536 Sd / (Sd + Sm))).

Weights. The direct-path weights are the projection of the direct peak's
steering vector onto the basis:

    v_i = conj(q1d) W(i,1) + conj(q2d) W(i,2)
    weight_i = sat_16(v_i >>> 15)

so that the array output weight^H x keeps the direct ray.

Lock. After each report the detector compares psd with the thresholds. While
unlocked, a report with psd >= LOCK_ON.threshold increments a counter and any
other report clears it, and the detector locks when the counter reaches
max(2, LOCK_ON.count), so that acquisition has swept both halves first. While locked, a report with psd < LOCK_OFF.threshold
increments the counter and any other clears it, and the detector unlocks when
it reaches max(1, LOCK_OFF.count). The counter is cleared on each change of
state. The next sweep uses the new state.

Report order
------------

Report r (r = 0, 1, ...) is made from the sweep that uses the basis published
at the end of block r + 1, which came from block r. The report's ``locked``
flag is the state after the lock update of that report.
