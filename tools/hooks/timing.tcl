# The gate reads extracted wires as sign-off does. The factors that the flow's stages keep in the database to
# foretell sign-off from estimated wires would count a second time, and put the partition 0.7 ns under it.
set_signoff_aim -off
