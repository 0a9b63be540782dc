The change beside the banks
===========================

Release 1.0 placed the minimum-pT change beside select and the sorter and
routed the whole ECO slice again from the kept placement (ECO layout record).
This record follows the second layout of the change, which puts every cell of
it beside the banks and routes only the nets that it touches, on the frozen
slice of the working build at the commit that records it. The frozen slice
there equals the release 1.0 one in every stage's inputs except the finish
stage, which now leaves the tap and edge cells fixed. Every figure is at SS
with OCV unless it says otherwise.

The change's cells by what they read and drive
----------------------------------------------

The layout stage joins the transplanted gates into clouds wherever a net
connects two of them and names each cloud by the frozen units on its edge; a
new register takes the name of what drives its data input
(``eco_layout.rpt``). Distances are to the macro row's outline.

====================================================================  =====  ==========  ===========  ============
Group                                                                 Cells  Area (um2)  Median (um)  Largest (um)
====================================================================  =====  ==========  ===========  ============
gates, configuration                                                  13     0.6         14.3         14.8        
gates, configuration + packer and banks + sorter and select           29     2.5         11.6         14.8        
gates, configuration + sorter and select                              1380   130.3       3.2          14.8        
gates, new logic only                                                 54     2.4         9.7          14.8        
gates, packer and banks                                               650    67.6        10.8         14.8        
gates, packer and banks + sorter and select                           21     1.8         7.8          14.8        
gates, sorter and select                                              664    66.3        9.4          14.8        
registers, from configuration                                         13     4.7         10.4         14.6        
registers, from configuration + packer and banks + sorter and select  5      1.8         7.8          14.0        
registers, from configuration + sorter and select                     120    43.7        5.1          14.3        
registers, from new logic only                                        68     24.0        7.6          14.6        
registers, from new registers                                         37     13.5        0.0          14.8        
registers, from packer and banks                                      4      1.5         9.7          10.3        
registers, from packer and banks + sorter and select                  95     34.6        3.2          14.8        
registers, from sorter and select                                     16     5.8         12.4         14.8        
====================================================================  =====  ==========  ===========  ============

Every group lies within 15 um of the macro row. The clouds on the sorter and
select side are the largest (the lookup of each rank's minimum and the
compares); they read select's and the sorter's registers, which lie below the
zone, so their wires cross its lower edge. Which of those paths end at a new
register within the cycle and which run on into the packer's frozen logic was
not traced cell by cell; the routed timing below covers all of them.

Location rule
-------------

The specification now states the rule (Location of the change): every cell
of the change lies in the ECO area or inside the macro row's outline grown by
15 um, with no exception listed. The floorplan check judges it on the final ECO
slice against the frozen final slice. Run on release 1.0's change, laid again
at the 1.0 scripts onto this build's frozen slice, it fails::

    checking eco_layout.odb (release 1.0 scripts)
    pass   new cells                          3703           > 0
           new cells: 3 in the ECO area, 3700 outside it (median 31.48 um, largest 53.64 um away)
           away from the banks: hold8268, 64.26 um from the macro row
           away from the banks: eco_27354, 63.72 um from the macro row
           away from the banks: eco_28550, 63.72 um from the macro row
           away from the banks: eco_28511, 63.72 um from the macro row
           away from the banks: eco_27355, 63.45 um from the macro row
    FAIL   change beside the banks            72 of 3703, 3631 away in the ECO area or within 15 um of the macro row, 0 listed
    floorplan check failed: change beside the banks

Causes and fixes
----------------

@CAUSES@

Before and after
----------------

@TABLE@

Layout picture
--------------

``runs/fmt_slice_eco_marked.png`` (``make eco-marked-picture``) draws the
final ECO slice with the change's cells in red, the banks in blue, the ECO area
in yellow and the zone of the location rule in green.

.. image:: fmt_slice_eco_marked.png
