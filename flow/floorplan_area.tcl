# The buffers that abc inserted are removed before the floorplan is made, as
# they were when the outline was sized, so the logic is placed without them.
remove_buffers
