Release 2.4 sign-off
====================

The release run starts from a clean clone beside the locked files, so that the sign-off's lock
check runs too, with ``build/`` linked to an empty folder under /var/cache and the environment
emptied but for the tool paths. One command runs synthesis at 645 ps, the flow with its one ECO
round, the GDS and the hand-off views, release 2.2's database from its commit (``make
release-2.2``, for the frozen table), the whole sign-off of the 1.475 GHz bin at four jobs and then
``make checks`` at 678 ps. The sign-off process alone holds about 20 GB, so only one bin's whole
sign-off fits in the session's time, and the 1.55 GHz bin was judged by its slack check alone.

.. image:: pictures/release_2_4.png

1.475 GHz bin
-------------

The release commit is 8032bdc: the RTL of commit 8ea24d5, whose trial layout gave the final DEF
below (run record "Release 2.4 credit return"), the testbench with the credit shapes, and the
documents of the mends. A clean clone ran::

  make signoff-1g475 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 \
    EXPECT_DEF=697a82c9a5ba71931de16317f50b4f651800d9398d721827ffeb1c320c68b015

TBD-RUN-TIME The flow rebuilt the trial layout, and the comparison passed before the sign-off::

  final DEF sha256 697a82c9a5ba71931de16317f50b4f651800d9398d721827ffeb1c320c68b015

TBD-VERDICT-BLOCK

1.55 GHz bin
------------

No release run of this bin was made on release 2.4's layout. The sign-off's slack check alone ran on
the same DEF, in the trial's work tree, at two jobs::

  signoff run signoff/rru-1g55.toml --only slack -j 2 --out build/so-slack55

It was stopped after its func runs at SS, TT and FF and its shift run at SS had written their
reports, to keep the memory for the release run, so it gave no verdict. The reports read:

.. list-table:: Slack at 645 ps, from the reports of the stopped slack check
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func, SS
     - -3.3 ps
     - +29.8 ps
   * - func, TT
     - +92.4 ps
     - +19.9 ps
   * - func, FF
     - +127.8 ps
     - +11.8 ps
   * - shift, SS
     - +2348.6 ps
     - +29.8 ps

The two failing paths run from the discard queue's newer flag through the egress front, the chase's
head-bank select and the buffer arbiter's late switch into its candidate entries (-3.3 and -1.6 ps).
Release 2.4 is therefore **not signed off** in the 1.55 GHz bin, and ``signoff/pending`` lists the
miss under ``rru-1g55:slack``.
