tile-place-4: history cells packed against the fence by the legalizer
=====================================================================

The first global route of the tile, on the tile-cts-2 database, did not
converge. After 30 rounds of rip-up it stopped with overflow on every
routing layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              160303         74653           46.57%             3 /  0 / 11
   M3              228374        147725           64.69%             0 /  2 / 11
   M6              106392         10358            9.74%             1 /  0 /  1
   Total           837689        331870           39.62%             6 /  4 / 42
   [ERROR GRT-0116] Global routing finished with congestion.

M6 stood almost empty, so the tile was not short of tracks. Every overflow
box lay in one band across the history column, 21 to 40 um in x and 20 to
28 um in y. A map of cell area in 3 um bins showed why: inside the fence
the cells filled 90 to 107% of the bins from y = 10 to 33 um and almost
nothing from 36 to 90 um. Global placement had left them evenly at about 55%
from 10 to 72 um, so the damage was done in detailed placement, whose log
shows it::

   max displacement           47.8 u
   original HPWL           83592.6 u
   legalized HPWL         123667.7 u
   delta HPWL                   48 %

The legalizer searches a site for a fenced cell only inside the fence and
starts at the cell's own position. A cell that starts outside, as 35 repair
buffers did by up to 2.7 um, finds no site, and one such failure makes the
legalizer throw the whole group against the corners of the fence (its brick
placement). Legalizing without the fence and then with it did the same, since
some members still stood outside.

The detailed placement hook now moves every member of the history group
inside the fence, a site and a row clear of its edges, before the legalizer
runs. The same hook runs before every later legalization::

   [INFO FLW-0915] history region: 146 members moved inside the fence
   max displacement            8.6 u
   delta HPWL                    7 %

The history column now holds its cells at 45 to 65% from 10 to 72 um. The
fence still reaches to 98 um, and its top 25 um stay empty, because global
placement keeps the history near the MAC units that it feeds.

======================================  ==================  ==================
figure                                  tile-place-3        tile-place-4
======================================  ==================  ==================
legalization, delta HPWL (%)            48                  7
legalization, max displacement (um)     47.8                8.6
global route overflow                   42 (failed)         0
global route wire length (um)           247,007             160,761
M3 / M2 usage after global route (%)    64.7 / 46.6         47.3 / 38.0
delay buffers after the tree            53                  34
hold buffers after the tree             2,242               2,345
setup WNS after the CTS step (ps)       +7.2                +4.5
======================================  ==================  ==================

The tile-place-3 column is its CTS run with the balance of tile-cts-2. The
history region report and the figures at detailed placement were not read
again before routing.
