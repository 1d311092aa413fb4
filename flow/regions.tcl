# Logic regions of the three-row arrangement, each compact, so that no trunk runs through the narrow channel east
# of the middle row: the west logic, the north-east logic with the channel's upper half, the corner east of heap9
# with the channel's lower half, and the bands between the rows. The clock trees and the spare cells use them.
set west_edge [um [[[find_macro context3] getBBox] xMin]]
set heap_side [um [[[find_macro heap7] getBBox] xMin]]
set channel_middle [um [[[find_macro heap8] getBBox] yCenter]]
set corner_edge [um [[[find_macro heap9] getBBox] xMax]]

proc clock_region {x y} {
    if {$x < $::west_edge} {
        return west
    }
    if {$x > $::heap_side && $y > $::channel_middle} {
        return north-east
    }
    if {$x > $::corner_edge && $y <= $::channel_middle} {
        return south-east
    }
    return bands
}
