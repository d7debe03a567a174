# Timing, repairs and reports aim at sign-off's reading of the layout. The setting is kept in the database, so
# the later stages inherit it.
set_signoff_aim
