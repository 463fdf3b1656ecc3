# Price of area in timing repair

# Let repair spend more area for each percent of the period that it wins back
proc set_repair_area_price {area_percent_per_period_percent} {
    set_opt_config -area_per_period $area_percent_per_period_percent
}
