# ECO stage of mvc_top for the kit update: banned cells and the higher wire capacitance, on the frozen database
