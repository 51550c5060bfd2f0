Sign-off status
---------------

The block is not signed off. The partition ``lrb_channel``, on its 150.93 um
outline, reads SIGNOFF PASS in its whole sign-off run and in its release
run. The top ``lrb_top`` has not yet been rebuilt on that partition to
sign-off. On the previous, 153.36 um partition it read SIGNOFF OPEN: every
check passed but its static IR drop, which stands in ``signoff/pending`` as a
limit of the tool. The sign-off analysis puts each partition's power on one
point of each of its M6 supply straps and reads 2.14% against the top's 1.6%
share. With the same power spread over each partition, the grid reads 1.04%.

The top's timing margins on the previous partition were thin. Sign-off read
setup +16.8 ps at SS and hold +5.3 ps at FF, and flat timing through the
hierarchy read setup +4.2 ps at SS and hold +4.2 ps at FF in functional mode.
A whole ``make signoff`` from a clean checkout of the last commit has not
been run end to end.
