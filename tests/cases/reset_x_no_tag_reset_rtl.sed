# RTL with one reset removed, for the reset check
# Drop the reset value of the hit bus tag register.
/^ *hit_tag *<= *'0;/d
