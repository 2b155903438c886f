# A row is added inside the PLL keep-out.
set row [lindex [$block getRows] 0]
odb::dbRow_create $block keepout_row [$row getSite] 2160 10260 R0 HORIZONTAL 100 [[$row getSite] getWidth]
