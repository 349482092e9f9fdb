# Top repair settings of laypnr

# Turn off the repair's cures of long nets and nets over blocks against
# crosstalk, which no limit of the specification asks for. At a top like this
# one they add thousands of buffers along the spine and take its tracks.
# laypnr keeps the setting in the database, so it holds for every later stage.
set_signoff_parts -noise_cures 0
