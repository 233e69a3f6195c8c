grid-m8: M8 straps and the rails
================================

The first grid had M8 straps of 1.6 um every 10 um over the whole core,
crossed by the M9 straps, with stacks from the M2 rails to M9. The grid
builder could not join the rails that run under an M8 strap of the other
net, since their stacks would have to pass through it:

::

    [WARNING PDN-0178] Remaining channel (50.7060, 93.1410) - (196.3980, 97.4790) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

M8 straps of 0.32 um centered on rails of their own net still left channels
of 1.37 um around each strap. Stacks from the rails to M8 would have run
along every rail under a strap and walled off the vertical signal layers, so
they were not tried. The grid now has M9 straps over the whole core and M8
straps only over the macro columns, where no rails lie.

The grid builder's trim then removed those M8 straps, although the grid
check finds them connected to the M9 straps. The grid is therefore built
without the trim:

::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Not checked yet: the kit's rules on the untrimmed shapes, which only the
router's checker and the sign-off decks see after routing.
