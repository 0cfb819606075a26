#pragma once

#include <cstdint>

// One stimulus on the picosecond time wheel. fire() applies every change due at its time and
// returns true when a clock edge needs the model evaluated.
class Source {
public:
    virtual ~Source() = default;
    virtual int64_t next() const = 0;
    virtual bool fire(int64_t now) = 0;
};

constexpr int64_t NEVER = INT64_MAX;
